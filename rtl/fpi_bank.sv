// ------------------------------------------------------------
// fpi_bank.sv
// Index bank of four ways with write-back buffer
// ------------------------------------------------------------

module fpi_bank
  import fpi_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICE_BITS-1:0] slice_id,
  input  logic                  scan_en,

  input  logic                  dispatch_valid,
  // Slice and reserved fields of the message are not needed in a bank
  /* verilator lint_off UNUSEDSIGNAL */
  input  req_msg_t              dispatch_msg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  write_pending,

  output logic                  rsp_valid,
  output rsp_msg_t              rsp_msg,
  output logic                  kick_valid,
  output req_msg_t              kick_msg
);

  // ----------------------------------------------------------
  // Types
  // ----------------------------------------------------------

  typedef struct packed {
    req_kind_t             kind;
    logic [ROW_BITS-1:0]   row;
    logic                  role;
    logic [TAG_BITS-1:0]   tag;
    logic [ID_BITS-1:0]    chunk_id;
    logic [CHAIN_BITS-1:0] chain;
    logic [KICK_BITS-1:0]  kicks;
    logic [OP_BITS-1:0]    op;
  } stage_t;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [1:0]          way;
    entry_t              entry;
  } write_t;

  typedef struct packed {
    logic                  valid;
    logic                  hsel;
    logic [ROW_BITS-1:0]   row;
    logic [ID_BITS-1:0]    chunk_id;
    logic [TAG_BITS-1:0]   tag;
  } record_t;

  localparam int BUFFER_DEPTH = 2;

  // ----------------------------------------------------------
  // Reset stage and init sweep
  // ----------------------------------------------------------

  logic bank_rst_n;

  // Plain copy of the reset, so an unknown reset stays unknown in
  // four-state simulation
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  logic                sweep_active;
  logic [ROW_BITS-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == ROW_BITS'(ROWS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------
  // Cycle 1: macro access
  // ----------------------------------------------------------

  logic                      read_access;
  logic                      write_access;
  logic   [ROW_BITS-1:0]     dispatch_row;
  logic   [BUFFER_DEPTH-1:0] buffer_valid;
  write_t [BUFFER_DEPTH-1:0] buffer;

  assign dispatch_row  = bucket_row(dispatch_msg.bucket);
  assign read_access   = dispatch_valid && dispatch_msg.kind != REQ_RELEASE;
  assign write_access  = buffer_valid[0] && !read_access;
  assign write_pending = buffer_valid[0];

  logic                macro_enable;
  logic                macro_clk;
  logic [ROW_BITS-1:0] macro_addr;
  logic [WAYS-1:0]     macro_ce;
  logic [WAYS-1:0]     macro_we;
  logic [63:0]         read_data [WAYS];

  assign macro_enable = sweep_active || read_access || buffer_valid[0];

  always_comb begin
    if (sweep_active) begin
      macro_addr = sweep_row;
    end else if (read_access) begin
      macro_addr = dispatch_row;
    end else begin
      macro_addr = buffer[0].row;
    end
  end

  fpi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // The buffer stays at its reset value through the sweep, so its zero
  // entry is the sweep's write data.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign macro_we[w] = sweep_active || (write_access && buffer[0].way == 2'(w));
    assign macro_ce[w] = macro_we[w] || read_access;

    fpi_sram_256x64 u_sram (
      .clk   (macro_clk),
      .ce    (macro_ce[w]),
      .we    (macro_we[w]),
      .addr  (macro_addr),
      .wdata (buffer[0].entry),
      .rdata (read_data[w])
    );
  end

  // ----------------------------------------------------------
  // Cycle 2: bypass and compare
  // ----------------------------------------------------------

  logic   s2_valid;
  stage_t s2;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      s2_valid <= 1'b0;
      s2       <= '0;
    end else begin
      s2_valid    <= dispatch_valid;
      s2.kind     <= dispatch_msg.kind;
      s2.row      <= dispatch_row;
      s2.role     <= dispatch_msg.role;
      s2.tag      <= dispatch_msg.tag;
      s2.chunk_id <= dispatch_msg.chunk_id;
      s2.chain    <= dispatch_msg.chain;
      s2.kicks    <= dispatch_msg.kicks;
      s2.op       <= dispatch_msg.op;
    end
  end

  entry_t          way_data [WAYS];
  logic [WAYS-1:0] way_match;

  // Newest buffer entry wins
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_data[w] = entry_t'(read_data[w]);
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_valid[i] && buffer[i].row == s2.row && buffer[i].way == 2'(w)) begin
          way_data[w] = buffer[i].entry;
        end
      end
      way_match[w] = way_data[w].valid && way_data[w].tag == s2.tag && way_data[w].hsel == s2.role;
    end
  end

  // Departure records
  record_t [CHAINS-1:0]  records;
  logic    [CHAINS-1:0]  record_match;
  logic                  record_hit;
  logic    [ID_BITS-1:0] record_chunk;
  logic                  s3_valid;
  stage_t                s3;
  logic                  release_now;

  assign release_now = s3_valid && s3.kind == REQ_RELEASE;

  // A release one stage ahead clears its record for this compare, so the
  // record leaves in pipeline order.
  always_comb begin
    record_chunk = '0;
    for (int c = 0; c < CHAINS; c++) begin
      record_match[c] = records[c].valid
                        && !(release_now && s3.chain == CHAIN_BITS'(c))
                        && records[c].tag == s2.tag
                        && records[c].hsel == s2.role
                        && records[c].row == s2.row;
      if (record_match[c]) begin
        record_chunk = record_chunk | records[c].chunk_id;
      end
    end
  end

  assign record_hit = |record_match;

  // ----------------------------------------------------------
  // Cycle 3: act
  // ----------------------------------------------------------

  entry_t [WAYS-1:0]    ways;
  logic   [WAYS-1:0]    way_hit;
  logic                 found_record;
  logic   [ID_BITS-1:0] found_record_chunk;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      s3_valid           <= 1'b0;
      s3                 <= '0;
      ways               <= '0;
      way_hit            <= '0;
      found_record       <= 1'b0;
      found_record_chunk <= '0;
    end else begin
      s3_valid           <= s2_valid;
      s3                 <= s2;
      way_hit            <= way_match;
      found_record       <= record_hit;
      found_record_chunk <= record_chunk;
      for (int w = 0; w < WAYS; w++) begin
        ways[w] <= way_data[w];
      end
    end
  end

  // Bucket state
  logic [WAYS-1:0] valid_ways;
  logic [2:0]      free_count;
  logic [1:0]      free_way;
  logic            full;

  always_comb begin
    free_count = '0;
    free_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      valid_ways[w] = ways[w].valid;
      if (!ways[w].valid) begin
        free_count = free_count + 1'b1;
        free_way   = 2'(w);
      end
    end
  end

  assign full = &valid_ways;

  // Victim choice
  logic                writes;
  logic                evict;
  logic                last_kick;
  logic                send_kick;
  logic [1:0]          victim_way;
  logic [1:0]          target_way;
  logic                victim_hsel;
  logic [ID_BITS-1:0]  victim_chunk;
  logic [TAG_BITS-1:0] victim_tag;

  assign writes    = s3_valid && (s3.kind == REQ_INSERT || s3.kind == REQ_KICK);
  assign evict     = writes && full;
  assign last_kick = s3.kind == REQ_KICK && s3.kicks >= KICK_BITS'(MAX_KICKS);
  assign send_kick = evict && !last_kick;

  fpi_victim_select u_victim_select (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .evict      (evict),
    .chain      (s3.chain),
    .next_chain (s2.chain),
    .way        (victim_way)
  );

  assign target_way   = full ? victim_way : free_way;
  assign victim_hsel  = ways[victim_way].hsel;
  assign victim_chunk = ways[victim_way].chunk_id;
  assign victim_tag   = ways[victim_way].tag;

  // Buckets of the victim
  logic [12:0] location;
  logic [12:0] alternate;

  always_comb begin
    location = '0;
    location[SLICE_BITS-1:0]                   = slice_id;
    location[SLICE_BITS +: BANK_BITS]          = BANK_BITS'(BANK);
    location[SLICE_BITS+BANK_BITS +: ROW_BITS] = s3.row;
  end

  assign alternate = location ^ tag_hash(victim_tag);

  // Kick message
  always_comb begin
    kick_msg          = '0;
    kick_msg.kind     = REQ_KICK;
    kick_msg.bucket   = alternate;
    kick_msg.role     = !victim_hsel;
    kick_msg.tag      = victim_tag;
    kick_msg.chunk_id = victim_chunk;
    kick_msg.chain    = s3.chain;
    kick_msg.op       = OP_BITS'(BANK) << 2;
    if (s3.kind == REQ_INSERT) begin
      kick_msg.kicks = KICK_BITS'(1);
    end else begin
      kick_msg.kicks = s3.kicks + 1'b1;
    end
  end

  assign kick_valid = send_kick;

  // Response message
  logic [ID_BITS-1:0] found_chunk;

  always_comb begin
    found_chunk = found_record_chunk;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        found_chunk = found_chunk | ways[w].chunk_id;
      end
    end
  end

  always_comb begin
    rsp_msg   = '0;
    rsp_valid = 1'b0;
    case (s3.kind)
      REQ_PROBE: begin
        rsp_valid        = s3_valid;
        rsp_msg.kind     = RSP_PROBE_RESULT;
        rsp_msg.hit      = |way_hit || found_record;
        rsp_msg.free     = free_count;
        rsp_msg.role     = s3.role;
        rsp_msg.op       = s3.op;
        rsp_msg.chunk_id = found_chunk;
      end
      REQ_INSERT: begin
        rsp_valid     = s3_valid;
        rsp_msg.kind  = full ? RSP_INSERT_KICKED : RSP_INSERT_DONE;
        rsp_msg.op    = s3.op;
        rsp_msg.chain = s3.chain;
      end
      REQ_KICK: begin
        rsp_msg.chain = s3.chain;
        if (!full) begin
          rsp_valid    = s3_valid;
          rsp_msg.kind = RSP_CHAIN_DONE;
        end else if (last_kick) begin
          rsp_valid        = s3_valid;
          rsp_msg.kind     = RSP_EVICTED;
          rsp_msg.chunk_id = victim_chunk;
          rsp_msg.tag      = victim_tag;
          rsp_msg.bucket   = victim_hsel ? alternate : location;
        end
      end
      default: begin
        rsp_valid = 1'b0;
      end
    endcase
  end

  // ----------------------------------------------------------
  // Departure record update
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      records <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        if (send_kick && s3.chain == CHAIN_BITS'(c)) begin
          records[c].valid    <= 1'b1;
          records[c].hsel     <= victim_hsel;
          records[c].row      <= s3.row;
          records[c].chunk_id <= victim_chunk;
          records[c].tag      <= victim_tag;
        end else if (release_now && s3.chain == CHAIN_BITS'(c)) begin
          records[c].valid <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Write-back buffer
  // ----------------------------------------------------------

  write_t                    new_write;
  logic   [BUFFER_DEPTH-1:0] buffer_valid_next;
  write_t [BUFFER_DEPTH-1:0] buffer_next;

  always_comb begin
    new_write.row            = s3.row;
    new_write.way            = target_way;
    new_write.entry.valid    = 1'b1;
    new_write.entry.hsel     = s3.role;
    new_write.entry.chunk_id = s3.chunk_id;
    new_write.entry.tag      = s3.tag;
  end

  // Oldest entry in slot 0
  always_comb begin
    buffer_valid_next = buffer_valid;
    buffer_next       = buffer;
    if (write_access) begin
      buffer_valid_next[0] = buffer_valid[1];
      buffer_valid_next[1] = 1'b0;
      buffer_next[0]       = buffer[1];
    end
    if (writes) begin
      if (!buffer_valid_next[0]) begin
        buffer_valid_next[0] = 1'b1;
        buffer_next[0]       = new_write;
      end else begin
        buffer_valid_next[1] = 1'b1;
        buffer_next[1]       = new_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      buffer_valid <= '0;
      buffer       <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer       <= buffer_next;
    end
  end

  buffer_overflow : assert property (@(posedge clk) disable iff (bank_rst_n !== 1'b1)
    !(writes && !write_access && &buffer_valid));

endmodule
