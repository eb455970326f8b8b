// Request buffer

module asu_top_request_buffer
  import asu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Allocation and sector writes at ingress
  input  logic                        allocate,
  input  logic [3:0]                  allocate_map,
  input  logic [3:0]                  bank_write,
  input  logic [3:0][SECTOR_BITS-1:0] bank_data,
  output logic [ENTRY_BITS-1:0]       free_entry,
  output logic [2:0]                  released_count,

  // Operand fetch, bank k for slice k
  input  logic [3:0]                  fetch_valid,
  input  logic [3:0][ENTRY_BITS-1:0]  fetch_entry,
  output logic [3:0]                  operand_valid,
  output logic [3:0][SECTOR_BITS-1:0] operand_data,
  output logic                        fetch_backlog
);

  logic                             free_valid;
  logic [3:0]                       bank_read;
  logic [3:0][ENTRY_BITS-1:0]       bank_read_entry;
  logic [3:0]                       fetched;
  logic [3:0][ENTRY_BITS-1:0]       fetched_entry;
  logic [3:0]                       remaining [REQUEST_ENTRIES];
  logic [3:0]                       fetch_hit [REQUEST_ENTRIES];
  logic [REQUEST_ENTRIES-1:0]       release_entry;
  logic [3:0]                       released_by;
  logic [REQUEST_ENTRIES-1:0]       pool;
  logic                             pool_found;
  logic [ENTRY_BITS-1:0]            pool_first;
  logic                             refill;
  logic [3:0]                       bank_backlog;
  logic [3:0]                       write_q;
  logic [3:0][ENTRY_BITS-1:0]       write_entry_q;
  logic [3:0][SECTOR_BITS-1:0]      write_data_q;

  // Register each bank's write beside the bank, which then writes one cycle after the ingress accepts. The
  // write data come from ingress registers that span the die under their crossbar pins, too far to reach a
  // bank that is clocked ahead of its writers in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= bank_write;
    end
  end

  // Load the data and entry every cycle, since only write_q qualifies them. An enable from the accept logic
  // would fan out to every bit beside the bank (-130 ps at placement in a trial with one).
  always_ff @(posedge clk) begin
    write_entry_q <= {4{free_entry}};
    write_data_q <= bank_data;
  end

  // Banks and their fetch queues
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    asu_top_fetch_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .request_valid(fetch_valid[bank]),
      .request_entry(fetch_entry[bank]),
      .bank_busy    (write_q[bank]),
      .read         (bank_read[bank]),
      .read_entry   (bank_read_entry[bank]),
      .backlog      (bank_backlog[bank])
    );

    asu_sram_64x256 u_bank (
      .clk       (clk),
      .enable    (write_q[bank] || bank_read[bank]),
      .write     (write_q[bank]),
      .addr      (write_q[bank] ? write_entry_q[bank] : bank_read_entry[bank]),
      .write_data(write_data_q[bank]),
      .read_data (operand_data[bank])
    );
  end

  assign fetch_backlog = |bank_backlog;

  // Mark operand data valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= '0;
      fetched <= '0;
      fetched_entry <= '0;
    end else begin
      operand_valid <= bank_read;
      fetched <= bank_read;
      fetched_entry <= bank_read_entry;
    end
  end

  // Release an entry when its last participating slice has fetched it
  always_comb begin
    for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
      for (int slice = 0; slice < 4; slice++) begin
        fetch_hit[entry][slice] = fetched[slice] && (fetched_entry[slice] == ENTRY_BITS'(entry));
      end
      release_entry[entry] = (remaining[entry] != 4'd0) && ((remaining[entry] & ~fetch_hit[entry]) == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
        remaining[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
        if (allocate && free_entry == ENTRY_BITS'(entry)) begin
          remaining[entry] <= allocate_map;
        end else begin
          remaining[entry] <= remaining[entry] & ~fetch_hit[entry];
        end
      end
    end
  end

  // Count each released entry once, against the lowest slice that fetched it
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      released_by[slice] = fetched[slice] && release_entry[fetched_entry[slice]];
      for (int lower = 0; lower < slice; lower++) begin
        if (fetched[lower] && fetched_entry[lower] == fetched_entry[slice]) begin
          released_by[slice] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_count <= '0;
    end else begin
      released_count <= 3'(released_by[0]) + 3'(released_by[1]) + 3'(released_by[2]) + 3'(released_by[3]);
    end
  end

  // Free pool with the next entry held ready
  asu_top_priority #(
    .INDEX_BITS(ENTRY_BITS)
  ) u_pool_first (
    .request(pool),
    .found  (pool_found),
    .index  (pool_first)
  );

  assign refill = !free_valid || allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool <= '1;
      free_valid <= 1'b0;
      free_entry <= '0;
    end else begin
      if (refill) begin
        free_valid <= pool_found;
        free_entry <= pool_first;
      end
      for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
        if (release_entry[entry]) begin
          pool[entry] <= 1'b1;
        end else if (refill && pool_found && pool_first == ENTRY_BITS'(entry)) begin
          pool[entry] <= 1'b0;
        end
      end
    end
  end

  // Credits guarantee an entry for every allocation
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && !free_valid));

  // A slice never fetches an entry before its sector is written, so no read meets the entry being
  // allocated in the cycle before its delayed write
  for (genvar bank = 0; bank < 4; bank++) begin : gen_write_order
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(bank_read[bank] && bank_write[bank] && bank_read_entry[bank] == free_entry));
  end

endmodule
