// Request ingress

module asu_top_ingress
  import asu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Crossbar request link
  input  logic                        xbar_req_valid,
  input  logic [1023:0]               xbar_req_data,
  input  logic [31:0]                 xbar_req_mask,
  input  logic [LINE_ADDR_BITS-1:0]   xbar_req_addr,
  input  logic [3:0]                  xbar_req_opcode,
  input  logic [TAG_BITS-1:0]         xbar_req_tag,

  // The crossbar holds at least one credit
  input  logic                        credit_held,

  // Accepted request
  output logic                        accept,
  output logic                        allocate,
  output logic                        drop,
  output logic                        illegal,
  output logic [SEQ_BITS-1:0]         seq,
  output logic [LINE_ADDR_BITS-1:0]   line_addr,
  output logic [TAG_BITS-1:0]         tag,
  output logic [3:0]                  opcode,
  output logic [31:0]                 mask,
  output logic [1:0]                  hash,
  output logic [3:0]                  slice_map,
  output logic [1:0]                  status,

  // Request-buffer banks, bank k for slice k
  output logic [3:0]                  bank_write,
  output logic [3:0][SECTOR_BITS-1:0] bank_data
);

  logic                request_valid;
  logic [1023:0]       request_data;
  logic                legal;
  logic [3:0]          sector_live;
  logic [3:0][1:0]     bank_sector;

  // Capture at the north edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_data <= '0;
      mask <= '0;
      line_addr <= '0;
      opcode <= '0;
      tag <= '0;
    end else begin
      request_valid <= xbar_req_valid;
      request_data <= xbar_req_data;
      mask <= xbar_req_mask;
      line_addr <= xbar_req_addr;
      opcode <= xbar_req_opcode;
      tag <= xbar_req_tag;
    end
  end

  // Hash the address as it is captured, so that the butterfly's selects start the next cycle from flops.
  // The hash equals line_hash(line_addr) in every cycle, since both registers take the same input and reset
  // together. Each bank gets its own copy of its source sector, because the selects of one bank's 256 muxes
  // run from the die's centre to that bank; the op table and credit logic read hash.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash <= '0;
      for (int slice = 0; slice < 4; slice++) begin
        bank_sector[slice] <= 2'(slice);
      end
    end else begin
      hash <= line_hash(xbar_req_addr);
      for (int slice = 0; slice < 4; slice++) begin
        bank_sector[slice] <= 2'(slice) ^ line_hash(xbar_req_addr);
      end
    end
  end

  // Participation
  assign legal = opcode_legal(opcode);

  for (genvar sector = 0; sector < 4; sector++) begin : gen_sector
    assign sector_live[sector] = sector_active(opcode, mask[8*sector +: 8]);
  end

  // Butterfly: bank k takes sector k ^ hash
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic [1:0] slice_sector;

    assign slice_sector = bank_sector[slice];
    assign slice_map[slice] = legal && sector_live[slice_sector];
    assign bank_write[slice] = accept && slice_map[slice];

    always_comb begin
      unique case (slice_sector)
        2'd0: bank_data[slice] = request_data[255:0];
        2'd1: bank_data[slice] = request_data[511:256];
        2'd2: bank_data[slice] = request_data[767:512];
        default: bank_data[slice] = request_data[1023:768];
      endcase
    end
  end

  // Accept against the credit count
  assign accept = request_valid && credit_held;
  assign drop = request_valid && !credit_held;
  assign allocate = accept && (slice_map != 4'd0);
  assign illegal = accept && !legal;

  always_comb begin
    if (!legal) begin
      status = STATUS_ILLEGAL_OPCODE;
    end else if (slice_map == 4'd0) begin
      status = STATUS_NO_LANES;
    end else begin
      status = STATUS_OK;
    end
  end

  // The registered hash and bank sectors follow the captured address
  for (genvar slice = 0; slice < 4; slice++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      hash == line_hash(line_addr) && bank_sector[slice] == (2'(slice) ^ line_hash(line_addr)));
  end

  // Count accepted requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else if (accept) begin
      seq <= seq + 1'b1;
    end
  end

endmodule
