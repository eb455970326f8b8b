include = ["signoff/asu_top.limits.toml", "signoff/asu_top.power.toml"]
design = "design.json"

[files]
synth = "build/asu_top/1_synth.v"
odb = "build/asu_top/6_final.odb"
gds = "build/asu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/asu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/asu_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "asu_slice"
lef = "build/asu_slice/views/asu_slice.lef"
gds = "build/asu_slice/6_final.gds"
lib = { slow = "build/asu_slice/views/asu_slice_slow.lib", fast = "build/asu_slice/views/asu_slice_fast.lib", typical = "build/asu_slice/views/asu_slice_typical.lib" }

[[allow]]
what = "constant_output"
names = ["hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "No register of the map has a field above bit 19, so these bits read 0, and the ID value 0x41535501 is 0 in them as well."

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite lets a slave that takes only single, non-locked, unprotected accesses ignore burst type, protection and lock. Every beat of a burst is handled as a single transfer."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "A transfer is taken on htrans[1] alone, because IDLE and BUSY both get a zero-wait OKAY."

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CONTROL bit 0 is the only writable bit, and a write clears a counter whatever its data, so only hwdata[0] crosses to the clk domain."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_clk_sync.first_stage_reg", "u_reset.u_clk_sync.rst_n_out_reg", "u_reset.u_hclk_sync.first_stage_reg", "u_reset.u_hclk_sync.rst_n_out_reg"]
modes = ["func"]
reason = "rst_n asserts both reset synchronizers at once and is released through two flops on each clock."

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n_reg"]
to = ["u_reset.u_hclk_sync.first_stage_reg"]
modes = ["func"]
reason = "The top logic's reset release enters the hclk reset synchronizer as its release input and clears the core-in-reset flag two hclk edges later."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held high while the chains shift, and the top has no test-mode reset bypass, so the reset synchronizers hold still."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_reg", "u_config.acknowledge_reg"]
reason = "Four-phase register handshake, with each level through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write_reg", "u_ahb.request_index[*]_reg", "u_ahb.request_data_reg"]
gated_by = ["u_ahb.request_reg"]
reason = "Held request word, loaded at the hclk edge that raises request and held until the handshake has closed. The clk side reads it only in the access cycle that the synchronized request starts."

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data[*]_reg"]
gated_by = ["u_config.acknowledge_reg"]
reason = "Held response word, loaded at the clk edge that raises acknowledge and held until the next access. The bridge takes it into hrdata only once the synchronized acknowledge is seen."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"
