// Atomic-splitting unit

module asu_top
  import asu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Scan: chains 0 to 15 run through the slices, 16 to 22 are clk chains of the top, 23 is the hclk chain
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [23:0]                 scan_in,
  output logic [23:0]                 scan_out,

  // Crossbar request link
  input  logic                        xbar_req_valid,
  input  logic [1023:0]               xbar_req_data,
  input  logic [31:0]                 xbar_req_mask,
  input  logic [LINE_ADDR_BITS-1:0]   xbar_req_addr,
  input  logic [3:0]                  xbar_req_opcode,
  input  logic [TAG_BITS-1:0]         xbar_req_tag,
  output logic                        xbar_req_credit,

  // Crossbar return link
  output logic                        xbar_rsp_valid,
  output logic [1023:0]               xbar_rsp_data,
  output logic [1:0]                  xbar_rsp_status,
  output logic [TAG_BITS-1:0]         xbar_rsp_tag,
  input  logic                        xbar_rsp_credit,

  // L2 slice 0
  output logic                        l2s0_rd_req_valid,
  input  logic                        l2s0_rd_req_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s0_rd_req_addr,
  input  logic                        l2s0_rd_data_valid,
  output logic                        l2s0_rd_data_ready,
  input  logic [SECTOR_BITS-1:0]      l2s0_rd_data_data,
  output logic                        l2s0_wr_valid,
  input  logic                        l2s0_wr_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s0_wr_addr,
  output logic [SECTOR_BITS-1:0]      l2s0_wr_data,
  output logic [31:0]                 l2s0_wr_strb,

  // L2 slice 1
  output logic                        l2s1_rd_req_valid,
  input  logic                        l2s1_rd_req_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s1_rd_req_addr,
  input  logic                        l2s1_rd_data_valid,
  output logic                        l2s1_rd_data_ready,
  input  logic [SECTOR_BITS-1:0]      l2s1_rd_data_data,
  output logic                        l2s1_wr_valid,
  input  logic                        l2s1_wr_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s1_wr_addr,
  output logic [SECTOR_BITS-1:0]      l2s1_wr_data,
  output logic [31:0]                 l2s1_wr_strb,

  // L2 slice 2
  output logic                        l2s2_rd_req_valid,
  input  logic                        l2s2_rd_req_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s2_rd_req_addr,
  input  logic                        l2s2_rd_data_valid,
  output logic                        l2s2_rd_data_ready,
  input  logic [SECTOR_BITS-1:0]      l2s2_rd_data_data,
  output logic                        l2s2_wr_valid,
  input  logic                        l2s2_wr_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s2_wr_addr,
  output logic [SECTOR_BITS-1:0]      l2s2_wr_data,
  output logic [31:0]                 l2s2_wr_strb,

  // L2 slice 3
  output logic                        l2s3_rd_req_valid,
  input  logic                        l2s3_rd_req_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s3_rd_req_addr,
  input  logic                        l2s3_rd_data_valid,
  output logic                        l2s3_rd_data_ready,
  input  logic [SECTOR_BITS-1:0]      l2s3_rd_data_data,
  output logic                        l2s3_wr_valid,
  input  logic                        l2s3_wr_ready,
  output logic [SECTOR_ADDR_BITS-1:0] l2s3_wr_addr,
  output logic [SECTOR_BITS-1:0]      l2s3_wr_data,
  output logic [31:0]                 l2s3_wr_strb,

  // AHB-Lite slave
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic                        hmastlock,
  input  logic                        hready,
  input  logic [31:0]                 hwdata,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata
);

  // Resets
  logic                        core_rst_n;
  logic                        slice_rst_n;
  logic                        core_in_reset;

  // Ingress
  logic                        accept;
  logic                        allocate;
  logic                        request_dropped;
  logic                        illegal_opcode;
  logic [SEQ_BITS-1:0]         next_seq;
  logic [LINE_ADDR_BITS-1:0]   accept_addr;
  logic [TAG_BITS-1:0]         accept_tag;
  logic [3:0]                  accept_opcode;
  logic [31:0]                 accept_mask;
  logic [1:0]                  accept_hash;
  logic [3:0]                  accept_map;
  logic [1:0]                  accept_status;
  logic [3:0]                  bank_write;
  logic [3:0][SECTOR_BITS-1:0] bank_data;

  // Request buffer and credits
  logic [ENTRY_BITS-1:0]       free_entry;
  logic [2:0]                  released_count;
  logic                        fetch_backlog;
  logic                        credit_held;
  logic                        credit_enable;
  logic [OP_ID_BITS-1:0]       retire_index;
  logic [6:0]                  credits_outstanding;
  logic [7:0]                  ops_in_table;

  // Op table
  logic                        table_split_read;
  logic [OP_ID_BITS-1:0]       table_split_id;
  logic                        table_split_grant;
  logic                        table_commit_read;
  logic [OP_ID_BITS-1:0]       table_commit_id;
  logic [TAG_BITS-1:0]         table_tag;
  logic [LINE_ADDR_BITS-1:0]   table_addr;
  logic [3:0]                  table_opcode;
  logic [31:0]                 table_mask;
  logic [ENTRY_BITS-1:0]       table_entry;
  logic [1:0]                  table_hash;
  logic [3:0]                  table_map;
  logic [1:0]                  table_status;

  // Slice ports
  logic [3:0]                  split_valid;
  logic [SEQ_BITS-1:0]         split_seq;
  logic [LINE_ADDR_BITS-1:0]   split_addr;
  logic [3:0][1:0]             split_sector;
  logic [3:0]                  split_opcode;
  logic [3:0][7:0]             split_mask;
  logic [ENTRY_BITS-1:0]       split_entry;
  logic [3:0]                  split_credit;
  logic [3:0]                  fetch_valid;
  logic [3:0][ENTRY_BITS-1:0]  fetch_entry;
  logic [3:0]                  operand_valid;
  logic [3:0][SECTOR_BITS-1:0] operand_data;
  logic [3:0]                  ready_valid;
  logic [3:0][OP_ID_BITS-1:0]  ready_id;
  logic [3:0]                  commit_valid;
  logic [OP_ID_BITS-1:0]       commit_id;
  logic [LINE_ADDR_BITS-1:0]   commit_addr;
  logic [3:0][1:0]             commit_sector;
  logic [3:0]                  commit_opcode;
  logic [3:0][7:0]             commit_mask;
  logic [3:0]                  commit_credit;
  logic [3:0]                  done_valid;
  logic [3:0]                  send;
  logic [3:0][SECTOR_BITS-1:0] old_data;

  // Merge and return
  logic                        record_valid;
  logic [OP_ID_BITS-1:0]       record_id;
  logic [3:0]                  record_map;
  logic                        order_push;
  logic [OP_ID_BITS-1:0]       order_id;
  logic [TAG_BITS-1:0]         order_tag;
  logic [1:0]                  order_status;
  logic [1:0]                  order_hash;
  logic [3:0]                  order_map;
  logic                        return_available;
  logic [3:0]                  return_credits_held;
  logic                        return_credit_dropped;
  logic                        op_free;
  logic [OP_ID_BITS-1:0]       op_free_id;

  // Register handshake
  logic                        config_request;
  logic [2:0]                  config_index;
  logic                        config_write;
  logic                        config_write_data;
  logic                        config_acknowledge;
  logic [31:0]                 config_read_data;

  logic                        unused_inputs;
  logic [15:0]                 slice_scan_out;

  // Scan chains of the top are stitched in the flow
  assign scan_out[23:16] = '0;

  // Hold the partitions' scan outputs low outside test mode, since a partition's chain can end on a
  // register without reset
  assign scan_out[15:0] = test_mode ? slice_scan_out : '0;
  assign unused_inputs = ^{scan_in[23:16], hburst, hprot, hmastlock};

  // Resets
  asu_top_reset u_reset (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .slice_rst_n  (slice_rst_n),
    .core_in_reset(core_in_reset)
  );

  // Ingress
  asu_top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .xbar_req_valid (xbar_req_valid),
    .xbar_req_data  (xbar_req_data),
    .xbar_req_mask  (xbar_req_mask),
    .xbar_req_addr  (xbar_req_addr),
    .xbar_req_opcode(xbar_req_opcode),
    .xbar_req_tag   (xbar_req_tag),
    .credit_held    (credit_held),
    .accept         (accept),
    .allocate       (allocate),
    .drop           (request_dropped),
    .illegal        (illegal_opcode),
    .seq            (next_seq),
    .line_addr      (accept_addr),
    .tag            (accept_tag),
    .opcode         (accept_opcode),
    .mask           (accept_mask),
    .hash           (accept_hash),
    .slice_map      (accept_map),
    .status         (accept_status),
    .bank_write     (bank_write),
    .bank_data      (bank_data)
  );

  // Request buffer and operand fetch
  asu_top_request_buffer u_request_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .allocate      (allocate),
    .allocate_map  (accept_map),
    .bank_write    (bank_write),
    .bank_data     (bank_data),
    .free_entry    (free_entry),
    .released_count(released_count),
    .fetch_valid   (fetch_valid),
    .fetch_entry   (fetch_entry),
    .operand_valid (operand_valid),
    .operand_data  (operand_data),
    .fetch_backlog (fetch_backlog)
  );

  // Request credits
  asu_top_credit u_credit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .credit_enable      (credit_enable),
    .accept             (accept),
    .allocate           (allocate),
    .released_count     (released_count),
    .op_free            (op_free),
    .op_free_id         (op_free_id),
    .fetch_backlog      (fetch_backlog),
    .xbar_req_credit    (xbar_req_credit),
    .credit_held        (credit_held),
    .retire_index       (retire_index),
    .credits_outstanding(credits_outstanding),
    .ops_in_table       (ops_in_table)
  );

  // Op table
  asu_top_op_table u_op_table (
    .clk         (clk),
    .write       (accept),
    .write_seq   (next_seq),
    .write_tag   (accept_tag),
    .write_addr  (accept_addr),
    .write_opcode(accept_opcode),
    .write_mask  (accept_mask),
    .write_entry (free_entry),
    .write_hash  (accept_hash),
    .write_map   (accept_map),
    .write_status(accept_status),
    .commit_read (table_commit_read),
    .commit_id   (table_commit_id),
    .split_read  (table_split_read),
    .split_id    (table_split_id),
    .split_grant (table_split_grant),
    .read_tag    (table_tag),
    .read_addr   (table_addr),
    .read_opcode (table_opcode),
    .read_mask   (table_mask),
    .read_entry  (table_entry),
    .read_hash   (table_hash),
    .read_map    (table_map),
    .read_status (table_status)
  );

  // Splitter
  asu_top_splitter u_splitter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .accept       (accept),
    .next_seq     (next_seq),
    .accept_addr  (accept_addr),
    .accept_opcode(accept_opcode),
    .accept_mask  (accept_mask),
    .accept_entry (free_entry),
    .accept_hash  (accept_hash),
    .accept_map   (accept_map),
    .table_read   (table_split_read),
    .table_read_id(table_split_id),
    .table_grant  (table_split_grant),
    .table_addr   (table_addr),
    .table_opcode (table_opcode),
    .table_mask   (table_mask),
    .table_entry  (table_entry),
    .table_hash   (table_hash),
    .table_map    (table_map),
    .split_valid  (split_valid),
    .split_seq    (split_seq),
    .split_addr   (split_addr),
    .split_sector (split_sector),
    .split_opcode (split_opcode),
    .split_mask   (split_mask),
    .split_entry  (split_entry),
    .split_credit (split_credit),
    .record_valid (record_valid),
    .record_id    (record_id),
    .record_map   (record_map)
  );

  // Merge
  asu_top_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .record_valid    (record_valid),
    .record_id       (record_id),
    .record_map      (record_map),
    .ready_valid     (ready_valid),
    .ready_id        (ready_id),
    .retire_index    (retire_index),
    .return_available(return_available),
    .commit_read     (table_commit_read),
    .commit_read_id  (table_commit_id),
    .table_tag       (table_tag),
    .table_addr      (table_addr),
    .table_opcode    (table_opcode),
    .table_mask      (table_mask),
    .table_hash      (table_hash),
    .table_map       (table_map),
    .table_status    (table_status),
    .commit_valid    (commit_valid),
    .commit_id       (commit_id),
    .commit_addr     (commit_addr),
    .commit_sector   (commit_sector),
    .commit_opcode   (commit_opcode),
    .commit_mask     (commit_mask),
    .commit_credit   (commit_credit),
    .order_push      (order_push),
    .order_id        (order_id),
    .order_tag       (order_tag),
    .order_status    (order_status),
    .order_hash      (order_hash),
    .order_map       (order_map)
  );

  // Return
  asu_top_return u_return (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .order_push      (order_push),
    .order_id        (order_id),
    .order_tag       (order_tag),
    .order_status    (order_status),
    .order_hash      (order_hash),
    .order_map       (order_map),
    .reserve         (table_commit_read),
    .return_available(return_available),
    .credits_held    (return_credits_held),
    .credit_dropped  (return_credit_dropped),
    .done_valid      (done_valid),
    .send            (send),
    .old_data        (old_data),
    .op_free         (op_free),
    .op_free_id      (op_free_id),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_data   (xbar_rsp_data),
    .xbar_rsp_status (xbar_rsp_status),
    .xbar_rsp_tag    (xbar_rsp_tag),
    .xbar_rsp_credit (xbar_rsp_credit)
  );

  // Configuration and counters
  asu_top_config u_config (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request              (config_request),
    .request_index        (config_index),
    .request_write        (config_write),
    .request_data         (config_write_data),
    .acknowledge          (config_acknowledge),
    .response_data        (config_read_data),
    .illegal_opcode       (illegal_opcode),
    .request_credit_error (request_dropped),
    .response_credit_error(return_credit_dropped),
    .ops_in_table         (ops_in_table),
    .credits_outstanding  (credits_outstanding),
    .return_credits_held  (return_credits_held),
    .credit_enable        (credit_enable)
  );

  // AHB-Lite bridge
  asu_top_ahb u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_in_reset(core_in_reset),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .request      (config_request),
    .request_index(config_index),
    .request_write(config_write),
    .request_data (config_write_data),
    .acknowledge  (config_acknowledge),
    .response_data(config_read_data)
  );

  // Slices
  asu_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (slice_scan_out[3:0]),
    .split_valid        (split_valid[0]),
    .split_seq          (split_seq),
    .split_addr         (split_addr),
    .split_sector       (split_sector[0]),
    .split_opcode       (split_opcode),
    .split_mask         (split_mask[0]),
    .split_entry        (split_entry),
    .split_credit       (split_credit[0]),
    .opnd_req_valid     (fetch_valid[0]),
    .opnd_req_entry     (fetch_entry[0]),
    .opnd_data_valid    (operand_valid[0]),
    .opnd_data          (operand_data[0]),
    .merge_ready_valid  (ready_valid[0]),
    .merge_ready_id     (ready_id[0]),
    .merge_commit_valid (commit_valid[0]),
    .merge_commit_id    (commit_id),
    .merge_commit_addr  (commit_addr),
    .merge_commit_sector(commit_sector[0]),
    .merge_commit_opcode(commit_opcode),
    .merge_commit_mask  (commit_mask[0]),
    .merge_commit_credit(commit_credit[0]),
    .merge_done_valid   (done_valid[0]),
    .merge_send         (send[0]),
    .merge_old_data     (old_data[0]),
    .l2_rd_req_valid    (l2s0_rd_req_valid),
    .l2_rd_req_ready    (l2s0_rd_req_ready),
    .l2_rd_req_addr     (l2s0_rd_req_addr),
    .l2_rd_data_valid   (l2s0_rd_data_valid),
    .l2_rd_data_ready   (l2s0_rd_data_ready),
    .l2_rd_data_data    (l2s0_rd_data_data),
    .l2_wr_valid        (l2s0_wr_valid),
    .l2_wr_ready        (l2s0_wr_ready),
    .l2_wr_addr         (l2s0_wr_addr),
    .l2_wr_data         (l2s0_wr_data),
    .l2_wr_strb         (l2s0_wr_strb)
  );

  asu_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (slice_scan_out[7:4]),
    .split_valid        (split_valid[1]),
    .split_seq          (split_seq),
    .split_addr         (split_addr),
    .split_sector       (split_sector[1]),
    .split_opcode       (split_opcode),
    .split_mask         (split_mask[1]),
    .split_entry        (split_entry),
    .split_credit       (split_credit[1]),
    .opnd_req_valid     (fetch_valid[1]),
    .opnd_req_entry     (fetch_entry[1]),
    .opnd_data_valid    (operand_valid[1]),
    .opnd_data          (operand_data[1]),
    .merge_ready_valid  (ready_valid[1]),
    .merge_ready_id     (ready_id[1]),
    .merge_commit_valid (commit_valid[1]),
    .merge_commit_id    (commit_id),
    .merge_commit_addr  (commit_addr),
    .merge_commit_sector(commit_sector[1]),
    .merge_commit_opcode(commit_opcode),
    .merge_commit_mask  (commit_mask[1]),
    .merge_commit_credit(commit_credit[1]),
    .merge_done_valid   (done_valid[1]),
    .merge_send         (send[1]),
    .merge_old_data     (old_data[1]),
    .l2_rd_req_valid    (l2s1_rd_req_valid),
    .l2_rd_req_ready    (l2s1_rd_req_ready),
    .l2_rd_req_addr     (l2s1_rd_req_addr),
    .l2_rd_data_valid   (l2s1_rd_data_valid),
    .l2_rd_data_ready   (l2s1_rd_data_ready),
    .l2_rd_data_data    (l2s1_rd_data_data),
    .l2_wr_valid        (l2s1_wr_valid),
    .l2_wr_ready        (l2s1_wr_ready),
    .l2_wr_addr         (l2s1_wr_addr),
    .l2_wr_data         (l2s1_wr_data),
    .l2_wr_strb         (l2s1_wr_strb)
  );

  asu_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (slice_scan_out[11:8]),
    .split_valid        (split_valid[2]),
    .split_seq          (split_seq),
    .split_addr         (split_addr),
    .split_sector       (split_sector[2]),
    .split_opcode       (split_opcode),
    .split_mask         (split_mask[2]),
    .split_entry        (split_entry),
    .split_credit       (split_credit[2]),
    .opnd_req_valid     (fetch_valid[2]),
    .opnd_req_entry     (fetch_entry[2]),
    .opnd_data_valid    (operand_valid[2]),
    .opnd_data          (operand_data[2]),
    .merge_ready_valid  (ready_valid[2]),
    .merge_ready_id     (ready_id[2]),
    .merge_commit_valid (commit_valid[2]),
    .merge_commit_id    (commit_id),
    .merge_commit_addr  (commit_addr),
    .merge_commit_sector(commit_sector[2]),
    .merge_commit_opcode(commit_opcode),
    .merge_commit_mask  (commit_mask[2]),
    .merge_commit_credit(commit_credit[2]),
    .merge_done_valid   (done_valid[2]),
    .merge_send         (send[2]),
    .merge_old_data     (old_data[2]),
    .l2_rd_req_valid    (l2s2_rd_req_valid),
    .l2_rd_req_ready    (l2s2_rd_req_ready),
    .l2_rd_req_addr     (l2s2_rd_req_addr),
    .l2_rd_data_valid   (l2s2_rd_data_valid),
    .l2_rd_data_ready   (l2s2_rd_data_ready),
    .l2_rd_data_data    (l2s2_rd_data_data),
    .l2_wr_valid        (l2s2_wr_valid),
    .l2_wr_ready        (l2s2_wr_ready),
    .l2_wr_addr         (l2s2_wr_addr),
    .l2_wr_data         (l2s2_wr_data),
    .l2_wr_strb         (l2s2_wr_strb)
  );

  asu_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (slice_scan_out[15:12]),
    .split_valid        (split_valid[3]),
    .split_seq          (split_seq),
    .split_addr         (split_addr),
    .split_sector       (split_sector[3]),
    .split_opcode       (split_opcode),
    .split_mask         (split_mask[3]),
    .split_entry        (split_entry),
    .split_credit       (split_credit[3]),
    .opnd_req_valid     (fetch_valid[3]),
    .opnd_req_entry     (fetch_entry[3]),
    .opnd_data_valid    (operand_valid[3]),
    .opnd_data          (operand_data[3]),
    .merge_ready_valid  (ready_valid[3]),
    .merge_ready_id     (ready_id[3]),
    .merge_commit_valid (commit_valid[3]),
    .merge_commit_id    (commit_id),
    .merge_commit_addr  (commit_addr),
    .merge_commit_sector(commit_sector[3]),
    .merge_commit_opcode(commit_opcode),
    .merge_commit_mask  (commit_mask[3]),
    .merge_commit_credit(commit_credit[3]),
    .merge_done_valid   (done_valid[3]),
    .merge_send         (send[3]),
    .merge_old_data     (old_data[3]),
    .l2_rd_req_valid    (l2s3_rd_req_valid),
    .l2_rd_req_ready    (l2s3_rd_req_ready),
    .l2_rd_req_addr     (l2s3_rd_req_addr),
    .l2_rd_data_valid   (l2s3_rd_data_valid),
    .l2_rd_data_ready   (l2s3_rd_data_ready),
    .l2_rd_data_data    (l2s3_rd_data_data),
    .l2_wr_valid        (l2s3_wr_valid),
    .l2_wr_ready        (l2s3_wr_ready),
    .l2_wr_addr         (l2s3_wr_addr),
    .l2_wr_data         (l2s3_wr_data),
    .l2_wr_strb         (l2s3_wr_strb)
  );

endmodule
