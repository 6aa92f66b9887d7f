// ------------------------------------------------------------
// fpi_tb.sv
// Self-checking top-level testbench of the index
// ------------------------------------------------------------

`timescale 1ns/1ps

module fpi_tb;

  // ----------------------------------------------------------
  // Constants
  // ----------------------------------------------------------

  localparam logic [11:0] REG_VERSION     = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CHUNK_MASK  = 12'h008;
  localparam logic [11:0] REG_ID_BASE     = 12'h010;
  localparam logic [11:0] REG_ID_COUNT    = 12'h014;
  localparam logic [11:0] REG_ID_NEXT     = 12'h018;
  localparam logic [11:0] REG_CNT_CHUNKS  = 12'h020;
  localparam logic [11:0] REG_CNT_RECORDS = 12'h024;
  localparam logic [11:0] REG_CNT_DUPS    = 12'h028;
  localparam logic [11:0] REG_CNT_NEW     = 12'h02C;
  localparam logic [11:0] REG_CNT_KICKS   = 12'h030;
  localparam logic [11:0] REG_CNT_EVICT   = 12'h034;
  localparam logic [11:0] REG_CNT_DROPPED = 12'h038;
  localparam logic [11:0] REG_CNT_ABORTED = 12'h03C;

  localparam logic [31:0] VERSION_VALUE = 32'h4650_0100;
  localparam logic [31:0] DEFAULT_MASK  = 32'hFFE0_0000;
  localparam int          SWEEP_CYCLES  = 256;
  localparam int          RST_CYCLES    = 8;
  localparam int          PRST_CYCLES   = 4;
  localparam int          FILL_TARGET   = 29492;
  localparam int          RELEASE_SHOTS = 12;
  localparam int          WRITE_TAIL    = 25;
  localparam int          REPLAY_EDGES  = 2;
  localparam int          SHOWN_MISSES  = 3;

  localparam int RESULT_NEW       = 0;
  localparam int RESULT_DUPLICATE = 1;
  localparam int RESULT_EVICTED   = 2;

  localparam int WANT_ANY = 0;
  localparam int WANT_NEW = 1;
  localparam int WANT_DUP = 2;

  // Case numbers of tests/cases/stream_cases.hex
  localparam int CASE_SIZES      = 0;
  localparam int CASE_TLAST      = 1;
  localparam int CASE_LIMIT      = 2;
  localparam int CASE_MASK_ZERO  = 3;
  localparam int CASE_POWER      = 4;
  localparam int CASE_MASK_OTHER = 5;

  // Victim choice of the banks: the B stepping skips the way that a chain
  // filled on its previous visit
`ifdef STEPPING_B
  localparam bit B_STEPPING = 1'b1;
`else
  localparam bit B_STEPPING = 1'b0;
`endif

  localparam int KICK_STEP_LIMIT = 7;
  localparam int MAX_KICKS       = 32;
  localparam int MACRO_BANKS     = 32;

  // ----------------------------------------------------------
  // Ports
  // ----------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        pclk          = 1'b0;
  logic        presetn       = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic [7:0]  s_axis_tkeep  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [16:0] scan_in       = '0;
  logic [16:0] scan_out;

  fpi_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------
  // Run control and reporting
  // ----------------------------------------------------------

  string   test_name   = "stream";
  int      errors      = 0;
  longint  cycle       = 0;
  longint  cycle_limit = 400000;
  longint  seed_state  = 64'h2545F4914F6CDD1D;

  function automatic void fail(input string message);
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(input string message);
    if (verbose) begin
      $display("%t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void finish_bench();
    $display("results since the last rst_n: %0d new, %0d duplicate, %0d evicted, %0d cycles in all",
             count_new, count_dup, count_evict, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Own xorshift generator, so that runs repeat whatever the simulator's seed
  function automatic logic [31:0] random32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return seed_state[31:0];
  endfunction

  function automatic int random_below(input int bound);
    return int'(random32() % 32'(bound));
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] value;
    value = random32();
    return value[7:0];
  endfunction

  function automatic logic [33:0] random_tag();
    logic [63:0] value;
    value = {random32(), random32()};
    return value[33:0];
  endfunction

  function automatic logic [12:0] random_bucket();
    logic [31:0] value;
    value = random32();
    return value[12:0];
  endfunction

  // ----------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------

  real     clk_period    = 0.833;
  real     clk_high      = 0.416;
  real     clk_low       = 0.417;
  realtime clk_edge_time = 0.0;
  realtime pclk_edge_time = 0.0;

  // Edge times are set before the edge, so that a change caused by the
  // edge never sees a stale time
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      clk_high = $floor(clk_period * 500.0) / 1000.0;
      clk_low  = clk_period - clk_high;
    end
    forever begin
      #(clk_low);
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------

  logic [75:0]  beat_mem  [0:32767];
  logic [63:0]  chunk_mem [0:1023];
  logic [127:0] case_mem  [0:15];

  function automatic int chunk_length(input int index);
    return int'(chunk_mem[index][13:0]);
  endfunction

  function automatic logic [12:0] chunk_b1(input int index);
    return chunk_mem[index][26:14];
  endfunction

  function automatic logic [33:0] chunk_tag(input int index);
    return chunk_mem[index][60:27];
  endfunction

  // ----------------------------------------------------------
  // Fingerprint functions
  // ----------------------------------------------------------

  function automatic logic [12:0] tag_fold(input logic [33:0] tag);
    logic [12:0] fold;
    fold = '0;
    for (int i = 0; i < 34; i++) begin
      fold[i % 13] ^= tag[i];
    end
    return fold;
  endfunction

  function automatic logic [12:0] tag_hash(input logic [33:0] tag);
    logic [12:0] fold;
    fold = tag_fold(tag);
    if (fold[2:0] == 3'd0) begin
      fold[0] = 1'b1;
    end
    return fold;
  endfunction

  // A tag with the given fold, from random upper bits
  function automatic logic [33:0] tag_with_fold(input logic [12:0] fold);
    logic [33:0] tag;
    tag = random_tag();
    tag[12:0] ^= tag_fold(tag) ^ fold;
    return tag;
  endfunction

  function automatic logic [46:0] fp_key(input logic [12:0] b1, input logic [33:0] tag);
    return {tag, b1};
  endfunction

  // ----------------------------------------------------------
  // Chunk ID ranges
  // ----------------------------------------------------------

  logic [27:0] range_base [$];
  int          range_left [$];
  bit          id_seen [logic [27:0]];

  function automatic bit take_id(output logic [27:0] id);
    if (range_base.size() == 0) begin
      id = '0;
      return 1'b0;
    end
    id = range_base[0];
    range_base[0] = range_base[0] + 28'd1;
    range_left[0]--;
    if (range_left[0] == 0) begin
      void'(range_base.pop_front());
      void'(range_left.pop_front());
    end
    return 1'b1;
  endfunction

  // ID that the data lookup at a place in the queue will take
  function automatic logic [27:0] peek_id(input int place);
    int skip;
    skip = place;
    foreach (range_left[i]) begin
      if (skip < range_left[i]) begin
        return range_base[i] + 28'(skip);
      end
      skip -= range_left[i];
    end
    return '1;
  endfunction

  function automatic int ids_left();
    int total;
    total = 0;
    foreach (range_left[i]) begin
      total += range_left[i];
    end
    return total;
  endfunction

  // ----------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------

  typedef struct {
    logic [12:0] b1;
    logic [33:0] tag;
    bit          source;
    int          length;
    logic [27:0] id;
    bit          id_known;
    longint      issued;
    int          want;
    logic [27:0] want_id;
  } expect_t;

  expect_t     expect_q [$];
  logic [27:0] held      [logic [46:0]];
  logic [27:0] departing [logic [46:0]];
  logic [27:0] gone_id   [logic [46:0]];
  longint      gone_at   [logic [46:0]];
  logic [27:0] early_id  [logic [46:0]];
  longint      early_at  [logic [46:0]];

  // Results of single chains, in the order they leave
  logic [46:0] evicted_key [$];
  logic [27:0] evicted_id  [$];
  longint      evicted_at  [$];
  longint      new_at      [logic [46:0]];

  int     count_new      = 0;
  int     count_dup      = 0;
  int     count_evict    = 0;
  int     count_chunks   = 0;
  int     count_records  = 0;
  int     count_dropped  = 0;
  int     count_aborted  = 0;
  int     records_taken  = 0;
  longint last_progress  = 0;
  longint last_result_at = 0;

  function automatic void clear_index_model();
    expect_q.delete();
    held.delete();
    departing.delete();
    gone_id.delete();
    gone_at.delete();
    early_id.delete();
    early_at.delete();
    evicted_key.delete();
    evicted_id.delete();
    evicted_at.delete();
    new_at.delete();
    range_base.delete();
    range_left.delete();
    id_seen.delete();
    count_new     = 0;
    count_dup     = 0;
    count_evict   = 0;
    count_chunks  = 0;
    count_records = 0;
    count_dropped = 0;
    count_aborted = 0;
    records_taken = 0;
  endfunction

  // A lookup still waiting for its result that may have inserted this entry
  function automatic bit pending_insert(input logic [46:0] key, input logic [27:0] id);
    int          data_place;
    logic [27:0] own;
    data_place = 0;
    foreach (expect_q[i]) begin
      own = expect_q[i].id_known ? expect_q[i].id : peek_id(data_place);
      if (!expect_q[i].id_known) begin
        data_place++;
      end
      if (fp_key(expect_q[i].b1, expect_q[i].tag) == key && own == id && !early_id.exists(key)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_result(input logic [95:0] result);
    int          kind;
    logic [46:0] key;
    logic [27:0] own;
    logic [27:0] candidate;
    expect_t     lookup;

    kind = int'(result[95:93]);
    if (verbose) begin
      note($sformatf("result kind %0d b1 %h tag %h candidate %h id %h", kind, result[40:28],
                     result[74:41], result[55:28], result[27:0]));
    end
    if (result[77:75] != 3'd0) begin
      fail($sformatf("result %h: reserved bits 77:75 set", result));
    end

    // Eviction record: a held entry with its fingerprint and ID, then removed
    if (kind == RESULT_EVICTED) begin
      key = fp_key(result[40:28], result[74:41]);
      if (result[91:78] != 14'd0) begin
        fail($sformatf("eviction record %h: length not 0", result));
      end
      evicted_key.push_back(key);
      evicted_id.push_back(result[27:0]);
      evicted_at.push_back(cycle);
      if (held.exists(key) && held[key] == result[27:0]) begin
        held.delete(key);
        gone_id[key] = result[27:0];
        gone_at[key] = cycle;
      end else if (departing.exists(key) && departing[key] == result[27:0]) begin
        departing.delete(key);
      end else if (pending_insert(key, result[27:0])) begin
        // An eviction record may overtake the new result of its own entry
        early_id[key] = result[27:0];
        early_at[key] = cycle;
      end else begin
        fail($sformatf("eviction record of an entry not held: b1 %h tag %h id %h",
                       result[40:28], result[74:41], result[27:0]));
      end
      count_evict++;
      return;
    end

    if (kind != RESULT_NEW && kind != RESULT_DUPLICATE) begin
      fail($sformatf("result %h: unknown kind %0d", result, kind));
      return;
    end
    if (expect_q.size() == 0) begin
      fail($sformatf("result %h with no lookup outstanding", result));
      return;
    end

    // Stream order is checked with the lookup's own ID
    lookup = expect_q.pop_front();
    if (lookup.id_known) begin
      own = lookup.id;
    end else if (!take_id(own)) begin
      fail("data result while the bench holds no chunk ID");
    end
    if (!lookup.source) begin
      if (id_seen.exists(own)) begin
        fail($sformatf("chunk ID %h taken twice", own));
      end
      id_seen[own] = 1'b1;
      count_chunks++;
    end else begin
      count_records++;
    end
    if (result[27:0] != own) begin
      fail($sformatf("result out of order: own ID %h, expected %h", result[27:0], own));
    end
    if (result[92] != lookup.source) begin
      fail($sformatf("result %h: source %0d, expected %0d", result, result[92], lookup.source));
    end
    if (int'(result[91:78]) != lookup.length) begin
      fail($sformatf("result %h: length %0d, expected %0d", result, result[91:78], lookup.length));
    end
    key = fp_key(lookup.b1, lookup.tag);

    // New: only for a fingerprint not held, then held with the own ID
    if (kind == RESULT_NEW) begin
      count_new++;
      new_at[key] = cycle;
      if (result[74:41] != lookup.tag || result[40:28] != lookup.b1) begin
        fail($sformatf("new result id %h: b1 %h tag %h, expected b1 %h tag %h",
                       own, result[40:28], result[74:41], lookup.b1, lookup.tag));
      end
      if (lookup.want == WANT_DUP) begin
        fail($sformatf("new result id %h where a duplicate of %h is required", own, lookup.want_id));
      end
      // A lookup issued after an eviction left its bank may miss before
      // the eviction record leaves; that record must then follow
      if (held.exists(key)) begin
        if (departing.exists(key)) begin
          fail($sformatf("new result id %h for a held fingerprint (id %h)", own, held[key]));
        end
        departing[key] = held[key];
      end
      if (early_id.exists(key) && early_id[key] == own) begin
        gone_id[key] = own;
        gone_at[key] = early_at[key];
        early_id.delete(key);
        early_at.delete(key);
        if (departing.exists(key)) begin
          held[key] = departing[key];
          departing.delete(key);
        end
        return;
      end
      held[key] = own;
      return;
    end

    // Duplicate: only with the held ID
    count_dup++;
    candidate = result[55:28];
    if (result[74:56] != '0) begin
      fail($sformatf("duplicate result %h: bits 74:56 not 0", result));
    end
    if (lookup.want == WANT_NEW) begin
      fail($sformatf("duplicate result id %h (of %h) where new is required", own, candidate));
    end
    if (lookup.want == WANT_DUP && candidate != lookup.want_id) begin
      fail($sformatf("duplicate result id %h gives %h, required %h", own, candidate, lookup.want_id));
    end
    if (held.exists(key) && held[key] == candidate) begin
      return;
    end
    if (gone_id.exists(key) && gone_id[key] == candidate && lookup.issued < gone_at[key]) begin
      return;
    end
    fail($sformatf("duplicate result id %h gives %h: b1 %h tag %h holds %s", own, candidate,
                   lookup.b1, lookup.tag,
                   held.exists(key) ? $sformatf("%h", held[key]) : "nothing"));
  endfunction

  // ----------------------------------------------------------
  // Results monitor
  // ----------------------------------------------------------

  int  ready_percent = 100;
  bit  results_stall = 1'b0;
  bit  checks_on     = 1'b0;

  always @(posedge clk) begin
    if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      check_result(m_axis_tdata);
      last_result_at = cycle;
    end
    if (results_stall) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= random_below(100) < ready_percent;
    end
  end

  always @(posedge clk) begin
    if (expect_q.size() == 0 || m_axis_tvalid === 1'b1) begin
      last_progress <= cycle;
    end else if (cycle - last_progress > 30000) begin
      fail($sformatf("no result for 30000 cycles with %0d lookups outstanding", expect_q.size()));
      last_progress <= cycle;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // ----------------------------------------------------------
  // Stream driver and receiver model
  // ----------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
    bit          idle;
    int          chunk_first;
    int          chunk_count;
    int          want;
    logic [27:0] want_id;
  } beat_t;

  beat_t  beat_q [$];
  beat_t  offered;
  bit     holding       = 1'b0;
  int     gap_percent   = 0;
  int     beats_taken   = 0;
  longint first_take_at = 0;

  bit          packet_open  = 1'b0;
  bit          packet_kind  = 1'b0;
  int          packet_bytes = 0;
  int          chunk_next   = 0;
  int          chunk_stop   = 0;
  int          chunk_end    = 0;
  bit          record_half  = 1'b0;
  logic [63:0] record_first = '0;

  function automatic void push_lookup(input logic [12:0] b1, input logic [33:0] tag,
                                      input bit source, input int length,
                                      input logic [27:0] id, input bit id_known,
                                      input int want, input logic [27:0] want_id);
    expect_t     lookup;
    logic [12:0] hash;
    hash            = tag_hash(tag);
    lookup.b1       = b1;
    lookup.tag      = tag;
    lookup.source   = source;
    lookup.length   = length;
    lookup.id       = id;
    lookup.id_known = id_known;
    lookup.issued   = cycle;
    lookup.want     = want;
    lookup.want_id  = want_id;
    if (hash[2:0] == 3'd0) begin
      fail($sformatf("bucket pair of b1 %h tag %h in one slice", b1, tag));
    end
    expect_q.push_back(lookup);
    if (verbose) begin
      note($sformatf("lookup b1 %h tag %h id %h", b1, tag, id));
    end
  endfunction

  // Packet rules, applied to every beat that is taken
  function automatic void take_beat(input beat_t beat);
    beats_taken++;
    if (beats_taken == 1) begin
      first_take_at = cycle;
    end
    if (beat.user[1]) begin
      if (packet_open) begin
        count_aborted++;
      end
      packet_open  = 1'b1;
      packet_kind  = beat.user[0];
      packet_bytes = 0;
      record_half  = 1'b0;
      chunk_next   = beat.chunk_first;
      chunk_stop   = beat.chunk_first + beat.chunk_count;
      chunk_end    = beat.chunk_count > 0 ? chunk_length(beat.chunk_first) : 0;
    end else if (!packet_open) begin
      count_dropped++;
      return;
    end

    if (!packet_kind) begin
      packet_bytes += $countones(beat.keep);
      while (chunk_next < chunk_stop && chunk_end <= packet_bytes) begin
        push_lookup(chunk_b1(chunk_next), chunk_tag(chunk_next), 1'b0,
                    chunk_length(chunk_next), '0, 1'b0, beat.want, beat.want_id);
        chunk_next++;
        if (chunk_next < chunk_stop) begin
          chunk_end += chunk_length(chunk_next);
        end
      end
    end else if (!record_half) begin
      record_first = beat.data;
      record_half  = 1'b1;
      if (beat.last) begin
        count_dropped++;
      end
    end else begin
      push_lookup(record_first[12:0], record_first[46:13], 1'b1, 0, beat.data[27:0], 1'b1,
                  beat.want, beat.want_id);
      record_half = 1'b0;
      records_taken++;
    end

    if (beat.last) begin
      packet_open = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (holding && s_axis_tvalid && s_axis_tready === 1'b1) begin
      take_beat(offered);
      holding = 1'b0;
    end
    if (!holding && beat_q.size() > 0 && random_below(100) >= gap_percent) begin
      offered = beat_q.pop_front();
      holding = !offered.idle;
    end
    s_axis_tvalid <= holding;
    if (holding) begin
      s_axis_tdata <= offered.data;
      s_axis_tkeep <= offered.keep;
      s_axis_tlast <= offered.last;
      s_axis_tuser <= offered.user;
    end
  end

  // ----------------------------------------------------------
  // Packets
  // ----------------------------------------------------------

  function automatic beat_t make_beat(input logic [63:0] data, input logic [7:0] keep,
                                      input logic last, input logic [1:0] user);
    beat_t beat;
    beat.data        = data;
    beat.keep        = keep;
    beat.last        = last;
    beat.user        = user;
    beat.idle        = 1'b0;
    beat.chunk_first = 0;
    beat.chunk_count = 0;
    beat.want        = WANT_ANY;
    beat.want_id     = '0;
    return beat;
  endfunction

  function automatic void send_idle(input int cycles);
    beat_t beat;
    beat      = make_beat('0, '0, 1'b0, 2'b00);
    beat.idle = 1'b1;
    repeat (cycles) begin
      beat_q.push_back(beat);
    end
  endfunction

  // One record beat pair; first and last mark the packet's ends
  function automatic void send_record(input logic [12:0] b1, input logic [33:0] tag,
                                      input logic [27:0] id, input bit first = 1'b1,
                                      input bit last = 1'b1, input int want = WANT_ANY,
                                      input logic [27:0] want_id = '0);
    beat_t beat;
    logic [63:0] word;
    word = {random32(), random32()};
    word[46:0] = {tag, b1};
    beat = make_beat(word, random_byte(), 1'b0, {first, 1'b1});
    beat.want    = want;
    beat.want_id = want_id;
    beat_q.push_back(beat);
    word = {random32(), random32()};
    word[27:0] = id;
    beat = make_beat(word, random_byte(), last, {1'b0, word[63]});
    beat.want    = want;
    beat.want_id = want_id;
    beat_q.push_back(beat);
  endfunction

  // Beats of one vector case; a nonzero limit cuts the case short
  function automatic void send_case(input int number, input int beat_limit = 0);
    int first_beat;
    int beat_count;
    int chunk;
    int index;
    int bytes;
    int chunks;
    int covered;
    beat_t beat;
    first_beat = int'(case_mem[number][95:64]);
    beat_count = int'(case_mem[number][63:32]);
    chunk      = int'(case_mem[number][31:16]);
    if (beat_limit > 0 && beat_limit < beat_count) begin
      beat_count = beat_limit;
    end
    for (int i = 0; i < beat_count; i++) begin
      index = first_beat + i;
      beat  = make_beat(beat_mem[index][63:0], beat_mem[index][71:64], beat_mem[index][72],
                        beat_mem[index][74:73]);
      if (beat.user[1]) begin
        bytes = 0;
        for (int j = index; j < first_beat + int'(case_mem[number][63:32]); j++) begin
          bytes += $countones(beat_mem[j][71:64]);
          if (beat_mem[j][72]) begin
            break;
          end
        end
        chunks  = 0;
        covered = 0;
        while (covered < bytes) begin
          covered += chunk_length(chunk + chunks);
          chunks++;
        end
        beat.chunk_first = chunk;
        beat.chunk_count = chunks;
        chunk += chunks;
      end
      beat_q.push_back(beat);
    end
  endfunction

  function automatic logic [31:0] case_mask(input int number);
    return case_mem[number][127:96];
  endfunction

  // ----------------------------------------------------------
  // APB master
  // ----------------------------------------------------------

  longint  apb_setup_at   = 0;
  realtime apb_setup_time = -1.0;
  longint  apb_done_at    = 0;
  realtime apb_done_time  = -1.0;

  // An access called at the edge that ended the previous one takes its
  // setup phase at that edge, as a back-to-back APB transfer
  task automatic wait_apb_setup();
    if ($realtime != apb_done_time) begin
      @(posedge pclk);
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    wait_apb_setup();
    apb_setup_at   = cycle;
    apb_setup_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    done   = 1'b0;
    rdata  = '0;
    error  = 1'b0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        done  = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      // The access is held through presetn, as by a master outside the
      // APB reset, and dropped when presetn rises
      if (!presetn) begin
        wait (presetn);
        break;
      end
      if (waited > 400) begin
        break;
      end
      waited++;
    end
    @(posedge pclk);
    apb_psel      <= 1'b0;
    apb_penable   <= 1'b0;
    apb_done_at   = cycle;
    apb_done_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata,
                           input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_access(1'b1, addr, wdata, rdata, error, done);
    if (!done) begin
      fail($sformatf("APB write %h did not complete", addr));
    end else if (error != expect_error) begin
      fail($sformatf("APB write %h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata,
                          input bit expect_error = 1'b0);
    bit error;
    bit done;
    apb_access(1'b0, addr, '0, rdata, error, done);
    if (!done) begin
      fail($sformatf("APB read %h did not complete", addr));
    end else if (error != expect_error) begin
      fail($sformatf("APB read %h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, value));
    end
  endtask

  // The range is entered in the bench's model before the write, because a
  // chunk may take its first ID before pready returns
  task automatic add_range(input logic [27:0] base, input int count,
                           input bit expect_error = 1'b0);
    apb_write(REG_ID_BASE, {4'd0, base});
    if (count > 0 && !expect_error) begin
      range_base.push_back(base);
      range_left.push_back(count);
    end
    apb_write(REG_ID_COUNT, count, expect_error);
  endtask

  // ----------------------------------------------------------
  // Resets
  // ----------------------------------------------------------

  bit main_quiet  = 1'b0;
  bit apb_quiet   = 1'b0;
  bit edge_checks = 1'b0;

  // After the second clk edge the logic is in reset: the models are cleared
  // and both handshake outputs must stay low until the sweep has ended
  task automatic follow_main_reset();
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    if (!rst_n) begin
      clear_index_model();
      packet_open = 1'b0;
      record_half = 1'b0;
      main_quiet  = 1'b1;
      wait (rst_n);
      repeat (SWEEP_CYCLES) @(negedge clk);
      main_quiet = 1'b0;
    end
  endtask

  // Both resets are low from time zero, where no falling edge marks them
  initial begin
    follow_main_reset();
    forever begin
      @(negedge rst_n);
      follow_main_reset();
    end
  end

  bit started = 1'b0;

  always @(negedge clk) begin
    if (started && rst_n && !main_quiet && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))) begin
      fail("s_axis_tready or m_axis_tvalid unknown after reset");
    end
    if (started && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      fail("m_axis_tdata unknown with m_axis_tvalid high");
    end
  end

  always @(negedge pclk) begin
    if (started && presetn && apb_psel && apb_penable && $isunknown(apb_pready)) begin
      fail("apb_pready unknown in an access");
    end
  end

  always @(negedge clk) begin
    if (main_quiet && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b during rst_n or its sweep",
                     s_axis_tready, m_axis_tvalid));
    end
  end

  task automatic follow_apb_reset();
    @(posedge pclk);
    @(posedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      apb_quiet = 1'b1;
      wait (presetn);
      @(posedge pclk);
      @(negedge pclk);
      apb_quiet = 1'b0;
    end
  endtask

  initial begin
    follow_apb_reset();
    forever begin
      @(negedge presetn);
      follow_apb_reset();
    end
  end

  always @(presetn) begin
    note($sformatf("presetn %b", presetn));
  end

  always @(posedge pclk) begin
    if (verbose && apb_psel) begin
      note($sformatf("APB psel %b penable %b pready %b pslverr %b addr %h", apb_psel, apb_penable,
                     apb_pready, apb_pslverr, apb_paddr));
    end
  end

  // No completion in any pclk cycle of presetn, and after its first cycle
  // no read data or error left from one
  int apb_quiet_cycles = 0;

  always @(negedge pclk) begin
    if (apb_quiet && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b while presetn is asserted", apb_pready));
    end
    if (apb_quiet && apb_quiet_cycles > 0 && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_prdata %h apb_pslverr %b in presetn after its first cycle", apb_prdata,
                     apb_pslverr));
    end
    apb_quiet_cycles = apb_quiet ? apb_quiet_cycles + 1 : 0;
  end

  // APB: a completion only in an access phase
  always @(negedge pclk) begin
    if (started && presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel,
                     apb_penable));
    end
  end

  // Read data and error are zero outside pready. A completion that presetn
  // removes may leave them set until the reset acts, so no check is made
  // while presetn is low.
  always @(negedge pclk) begin
    if (started && presetn && apb_pready === 1'b0 && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_prdata %h apb_pslverr %b without apb_pready", apb_prdata, apb_pslverr));
    end
  end

  // Every output changes only just after a rising edge of its own clock
  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata) begin
    if (edge_checks && $realtime != clk_edge_time) begin
      fail($sformatf("stream output changed %0.3f ns after the clk edge",
                     $realtime - clk_edge_time));
    end
  end

  always @(apb_pready or apb_prdata or apb_pslverr) begin
    if (edge_checks && $realtime != pclk_edge_time) begin
      fail($sformatf("APB output changed %0.3f ns after the pclk edge",
                     $realtime - pclk_edge_time));
    end
  end

  // The macro model judges every clock edge at a bank's macros once the
  // main reset has reached the banks. The four macros of a bank share one
  // clock gate, which may open only for a read, a write-back or the sweep.
  int macro_faults_seen = 0;

  function automatic void arm_macro_clocks();
    if (fakeram_256x64_clocks::unplaced != 0
        || fakeram_256x64_clocks::bank_count != MACRO_BANKS) begin
      fail($sformatf("macro clock check finds %0d banks and %0d macros outside a bank",
                     fakeram_256x64_clocks::bank_count, fakeram_256x64_clocks::unplaced));
    end
    fakeram_256x64_clocks::armed = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (fakeram_256x64_clocks::faults != macro_faults_seen) begin
      macro_faults_seen = fakeram_256x64_clocks::faults;
      fail("macro clock edge in a cycle without a read, write-back or sweep in its bank");
    end
  end

  // rst_n falls at the given fraction of a clk cycle after an edge
  task automatic main_reset_start(input real phase = 0.3);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b0;
  endtask

  task automatic main_reset_end(input real phase = 0.3);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic main_reset(input int cycles = RST_CYCLES, input real phase = 0.3);
    main_reset_start(phase);
    repeat (cycles - 1) @(posedge clk);
    main_reset_end(phase);
  endtask

  task automatic apb_reset(input int cycles = PRST_CYCLES, input real phase = 0.4);
    @(posedge pclk);
    #(phase * 10.0);
    presetn = 1'b0;
    repeat (cycles - 1) @(posedge pclk);
    @(posedge pclk);
    #(phase * 10.0);
    presetn = 1'b1;
  endtask

  // The first cycle after the synchronized release may carry a transfer
  // apb_access drives its setup phase after the next edge but one
  task automatic wait_apb_release();
    @(posedge pclk);
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (!(main_quiet == 1'b0 && rst_n)) begin
      @(posedge clk);
    end
    forever begin
      logic [31:0] status;
      bit          error;
      bit          done;
      apb_access(1'b0, REG_STATUS, '0, status, error, done);
      if (done && !error && status[0]) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail("STATUS ready did not rise after rst_n");
        break;
      end
    end
  endtask

  // Both resets at their minimum length, then the sweep
  task automatic reset_both();
    fork
      main_reset();
      apb_reset();
    join
    wait_apb_release();
    wait_ready();
    started = 1'b1;
  endtask

  // ----------------------------------------------------------
  // Drain and counters
  // ----------------------------------------------------------

  task automatic wait_stream_empty(input int limit = 200000);
    int waited;
    waited = 0;
    while (beat_q.size() > 0 || holding) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("stream did not drain");
        return;
      end
    end
  endtask

  task automatic drain(input int limit = 200000);
    int          waited;
    logic [31:0] status;
    wait_stream_empty(limit);
    waited = 0;
    while (expect_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d results missing", expect_q.size()));
        return;
      end
    end
    for (int polls = 0; polls < 200; polls++) begin
      apb_read(REG_STATUS, status);
      if (status[12:8] == 5'd0 && status[19:16] == 4'd0) begin
        break;
      end
      if (polls == 199) begin
        fail($sformatf("STATUS %h: work still in flight", status));
      end
    end
    repeat (8) @(posedge clk);
    if (early_id.size() != 0) begin
      fail($sformatf("%0d eviction records with no new result of their entry", early_id.size()));
      early_id.delete();
    end
    if (departing.size() != 0) begin
      fail($sformatf("%0d new results for held fingerprints with no eviction record",
                     departing.size()));
      departing.delete();
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    apb_expect(REG_CNT_CHUNKS,  count_chunks,  {what, ": CNT_CHUNKS"});
    apb_expect(REG_CNT_RECORDS, count_records, {what, ": CNT_RECORDS"});
    apb_expect(REG_CNT_NEW,     count_new,     {what, ": CNT_NEW"});
    apb_expect(REG_CNT_DUPS,    count_dup,     {what, ": CNT_DUPS"});
    apb_expect(REG_CNT_EVICT,   count_evict,   {what, ": CNT_EVICT"});
    apb_expect(REG_CNT_DROPPED, count_dropped, {what, ": CNT_DROPPED"});
    apb_expect(REG_CNT_ABORTED, count_aborted, {what, ": CNT_ABORTED"});
    apb_read(REG_CNT_KICKS, value);
    if (value < 32 * count_evict) begin
      fail($sformatf("%s: CNT_KICKS %0d below 32 per eviction (%0d)", what, value, count_evict));
    end
  endtask

  task automatic check_held(input string what);
    if (held.size() != count_new - count_evict) begin
      fail($sformatf("%s: %0d entries held, %0d new less %0d evicted", what, held.size(),
                     count_new, count_evict));
    end
  endtask

  // ----------------------------------------------------------
  // Colliding fingerprints
  // ----------------------------------------------------------

  logic [12:0] set_b1  [$];
  logic [33:0] set_tag [$];
  logic [27:0] next_record_id = 28'h800_0000;

  function automatic logic [27:0] new_record_id();
    next_record_id = next_record_id + 28'd1;
    return next_record_id;
  endfunction

  // A bucket pair {bucket, bucket ^ hash} with a given slice field of hash
  function automatic logic [12:0] pair_hash(input logic [2:0] slice_field);
    logic [12:0] hash;
    hash = random_bucket();
    hash[2:0] = slice_field == 3'd0 ? 3'd1 : slice_field;
    return hash;
  endfunction

  // Fingerprints sharing one bucket pair, alternating between the roles
  function automatic void make_pair_set(input logic [12:0] bucket, input logic [12:0] hash,
                                        input int count, input bit forced = 1'b0);
    logic [12:0] fold;
    set_b1.delete();
    set_tag.delete();
    // A fold with slice field 0 is forced to 1 by the hash
    fold = hash;
    if (forced && hash[2:0] == 3'd1) begin
      fold[2:0] = 3'd0;
    end
    for (int i = 0; i < count; i++) begin
      set_tag.push_back(tag_with_fold(fold));
      set_b1.push_back((i % 2 == 0) ? bucket : bucket ^ hash);
      if (tag_hash(set_tag[i]) != hash) begin
        fail("pair set: tag hash differs from the pair");
      end
    end
  endfunction

  // ----------------------------------------------------------
  // Test: stream
  // ----------------------------------------------------------

  task automatic run_case(input int number, input int limit = 0);
    if (case_mask(number) != DEFAULT_MASK) begin
      apb_write(REG_CHUNK_MASK, case_mask(number));
    end
    send_case(number, limit);
    drain();
    if (case_mask(number) != DEFAULT_MASK) begin
      apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
    end
  endtask

  task automatic test_stream();
    reset_both();
    add_range(28'h010_0000, 4000);
    gap_percent   = 10;
    ready_percent = 70;

    // Sizes, repeats and zeros
    run_case(CASE_SIZES);
    check_counters("sizes");

    // Two chunk ends in one beat: a mask match in the tlast beat
    run_case(CASE_TLAST);

    // Two chunk ends in one beat: the 8 KB limit then tlast
    run_case(CASE_LIMIT);

    // Other masks, written over APB
    run_case(CASE_MASK_ZERO);
    run_case(CASE_MASK_OTHER);
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "mask restored");

    // A repeated case gives only duplicates
    gap_percent   = 0;
    ready_percent = 100;
    run_case(CASE_TLAST);
    check_counters("repeat");

    // Abandoned packet: its finished chunks give results, the open one none
    apb_write(REG_CHUNK_MASK, 32'h0);
    send_case(CASE_POWER, 300);
    send_case(CASE_MASK_ZERO);
    drain();
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);

    // CHUNK_MASK written while records stream applies to the data behind them
    for (int i = 0; i < 200; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id(), i == 0, i == 199);
    end
    send_case(CASE_MASK_OTHER);
    repeat (20) @(posedge clk);
    apb_write(REG_CHUNK_MASK, case_mask(CASE_MASK_OTHER));
    if (packet_open == 1'b0 || packet_kind == 1'b0) begin
      fail("mask write did not complete while the records streamed");
    end
    drain();
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);

    // A half record abandoned by a new packet
    beat_q.push_back(make_beat({random32(), random32()}, 8'hFF, 1'b0, 2'b11));
    send_record(random_bucket(), random_tag(), new_record_id());
    drain();

    // Record packet ending with an odd beat
    send_record(random_bucket(), random_tag(), new_record_id(), 1'b1, 1'b0);
    send_record(random_bucket(), random_tag(), new_record_id(), 1'b0, 1'b0);
    beat_q.push_back(make_beat({random32(), random32()}, 8'hFF, 1'b1, 2'b00));
    drain();

    // Beats before any first beat are discarded
    apb_write(REG_CHUNK_MASK, 32'h0);
    beat_q.push_back(make_beat({random32(), random32()}, 8'hFF, 1'b0, 2'b00));
    beat_q.push_back(make_beat({random32(), random32()}, 8'hFF, 1'b1, 2'b01));
    send_case(CASE_MASK_ZERO);
    drain();
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
    check_counters("stream end");
    check_held("stream end");
  endtask

  // ----------------------------------------------------------
  // Test: review
  // ----------------------------------------------------------

  // Fills both buckets of a pair: eight fingerprints, inserted alternately
  task automatic fill_pair(input logic [12:0] bucket, input logic [12:0] hash,
                           output logic [12:0] b1s [$], output logic [33:0] tags [$],
                           input int count = 8);
    make_pair_set(bucket, hash, count);
    b1s  = set_b1;
    tags = set_tag;
    for (int i = 0; i < count; i++) begin
      send_record(b1s[i], tags[i], new_record_id());
    end
  endtask

  function automatic void lookup_all(input logic [12:0] b1s [$], input logic [33:0] tags [$]);
    foreach (b1s[i]) begin
      send_record(b1s[i], tags[i], new_record_id());
    end
  endfunction

  // Buckets of one iteration in separate rows, so iterations do not meet
  function automatic logic [12:0] bucket_at(input int row, input logic [2:0] slice,
                                            input logic [1:0] bank);
    return {row[7:0], bank, slice};
  endfunction

  task automatic test_review();
    logic [12:0] xy_b1 [$];
    logic [33:0] xy_tag [$];
    logic [12:0] w_b1 [$];
    logic [33:0] w_tag [$];
    logic [12:0] u_b1 [$];
    logic [33:0] u_tag [$];
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] w;
    logic [12:0] u;
    logic [12:0] b1;
    logic [33:0] tag;
    logic [33:0] q_tag;
    logic [33:0] p_tag;

    reset_both();
    add_range(28'h020_0000, 100);

    // A data packet followed by a record of the same fingerprint
    send_case(CASE_TLAST, 38);
    send_record(chunk_b1(1 + case_mem[CASE_TLAST][31:16]), chunk_tag(1 + case_mem[CASE_TLAST][31:16]),
                new_record_id(), 1'b1, 1'b1, WANT_DUP, 28'h020_0001);
    drain();

    // Insert then kick into one free way, and kick then probe, swept over
    // the spacing of the two lookups
    for (int gap = 0; gap < 24; gap++) begin
      x = bucket_at(2 * gap + 1, 3'd0, 2'd1);
      y = x ^ {8'd0, 2'd0, 3'd5};
      w = bucket_at(2 * gap + 1, 3'd2, 2'd1);
      u = bucket_at(2 * gap + 1, 3'd6, 2'd1);
      fill_pair(x, x ^ y, xy_b1, xy_tag, 7);
      fill_pair(w, 13'h0A3, w_b1, w_tag);
      fill_pair(u, 13'h0B5, u_b1, u_tag);
      drain();
      q_tag = tag_with_fold(x ^ w);
      p_tag = tag_with_fold(y ^ u);
      send_record(x, q_tag, new_record_id());
      send_idle(gap);
      send_record(u, p_tag, new_record_id());
      lookup_all(xy_b1, xy_tag);
      drain();

      // Kick then probe: the fingerprints of X are probed behind the kick
      x = bucket_at(2 * gap + 2, 3'd0, 2'd1);
      w = bucket_at(2 * gap + 2, 3'd2, 2'd1);
      fill_pair(x, 13'h1C5, xy_b1, xy_tag);
      fill_pair(w, 13'h0A3, w_b1, w_tag);
      drain();
      q_tag = tag_with_fold(x ^ w);
      send_record(x, q_tag, new_record_id());
      send_idle(gap);
      lookup_all(xy_b1, xy_tag);
      lookup_all(w_b1, w_tag);
      drain();
    end
    check_counters("one free way");

    // Tags whose hash slice field is 1, natural and forced, with chains
    for (int i = 0; i < 4; i++) begin
      x = random_bucket();
      make_pair_set(x, pair_hash(3'd1), 9, i % 2 == 1);
      xy_b1  = set_b1;
      xy_tag = set_tag;
      lookup_all(xy_b1, xy_tag);
      lookup_all(xy_b1, xy_tag);
    end
    drain();

    // One bank driven with a message every cycle: every b1 in slice 0
    // bank 2, every b2 in slice 1 bank 2, with chains bouncing there
    for (int i = 0; i < 384; i++) begin
      b1  = {random_byte(), 2'd2, 3'd0};
      tag = tag_with_fold({random_byte(), 2'd0, 3'd1});
      send_record(b1, tag, new_record_id());
    end
    for (int i = 0; i < 8; i++) begin
      x = {8'(i * 29 + 3), 2'd2, 3'd0};
      make_pair_set(x, {8'(i * 7 + 1), 2'd0, 3'd1}, 9);
      xy_b1  = set_b1;
      xy_tag = set_tag;
      lookup_all(xy_b1, xy_tag);
    end
    drain();
    check_counters("one bank");

    // Swapped-role fingerprints with a departure record pending: F and F'
    // share a tag with the roles swapped, and chains bounce both of them
    for (int i = 0; i < 6; i++) begin
      x = random_bucket();
      y = pair_hash(3'(i + 2));
      make_pair_set(x, y, 7);
      xy_b1  = set_b1;
      xy_tag = set_tag;
      xy_b1.push_back(xy_b1[0] ^ y);
      xy_tag.push_back(xy_tag[0]);
      lookup_all(xy_b1, xy_tag);
      drain();
      w = x ^ pair_hash(3'(i + 1));
      fill_pair(w, 13'h0B7, w_b1, w_tag);
      drain();
      for (int k = 0; k < 4; k++) begin
        send_record(x, tag_with_fold(x ^ w), new_record_id());
        send_record(xy_b1[0], xy_tag[0], new_record_id());
        send_record(xy_b1[7], xy_tag[7], new_record_id());
      end
      lookup_all(xy_b1, xy_tag);
      drain();
      lookup_all(xy_b1, xy_tag);
      drain();
    end
    check_counters("review end");
    check_held("review end");

    // Victim pointer and free ways, from a fresh rst_n
    main_reset();
    wait_ready();
    victims_in_every_bank();
    check_counters("victims end");
    check_held("victims end");

    // A chain returning to a bank, alone and behind another chain, each
    // from a fresh rst_n
    main_reset();
    wait_ready();
    chain_return(3'd2, 2'd1, 1'b0);
    check_counters("chain return");
    check_held("chain return");
    main_reset();
    wait_ready();
    chain_return(3'd5, 2'd3, 1'b1);
    check_counters("chain return behind another");
    check_held("chain return behind another");

    // The same return in slice 6 bank 1. Each victim select is its own
    // instance, so a fault in one bank shows only in a case homed there.
    main_reset();
    wait_ready();
    chain_return(3'd6, 2'd1, 1'b0);
    check_counters("chain return, slice 6");
    check_held("chain return, slice 6");

    // Returns in bank 0 on away paths, alone and behind another chain.
    // On a path that comes back through the home slice, the chain's own
    // release is the last message there before it returns, which hides a
    // record that its evicting chain never took.
    main_reset();
    wait_ready();
    chain_return(3'd4, 2'd0, 1'b0, 1'b1);
    check_counters("chain return away, slice 4");
    check_held("chain return away, slice 4");
    main_reset();
    wait_ready();
    chain_return(3'd1, 2'd0, 1'b1, 1'b1);
    check_counters("chain return away behind another, slice 1");
    check_held("chain return away behind another, slice 1");

    // A release one cycle ahead of a probe of another chain's entry: slots
    // 1 and 3 in one bank, slots 0 and 1 in another
    main_reset();
    wait_ready();
    release_ahead_of_record(3'd7, 2'd0, 1, 3);
    release_ahead_of_record(3'd2, 2'd3, 0, 1);
    check_counters("release ahead of record");
    check_held("release ahead of record");
  endtask

  // ----------------------------------------------------------
  // Release of one chain ahead of another chain's record
  // ----------------------------------------------------------

  // Two chains leave one bank close together, the one in slot ahead first,
  // so the release of the first reaches the bank while the kick of the
  // second still waits. A probe one cycle behind that release must find
  // the second chain's entry in its departure record. The victim's way is
  // open to the bank, so every entry of the bucket is probed, and the gap
  // before the probes grows by a cycle a shot so that each of them meets
  // the release. Slots below behind, other than ahead, are held by chains
  // elsewhere. Each shot uses two fresh bucket pairs of the bank.
  task automatic release_ahead_of_record(input logic [2:0] slice, input logic [1:0] bank,
                                         input int ahead, input int behind);
    logic [12:0] pair_b1   [2 * RELEASE_SHOTS + 8][$];
    logic [33:0] pair_tag  [2 * RELEASE_SHOTS + 8][$];
    logic [27:0] pair_id   [2 * RELEASE_SHOTS + 8][$];
    logic [12:0] pair_hash [2 * RELEASE_SHOTS + 8];
    int          pairs;
    int          filler;
    int          pair;

    // Bucket pairs: two a shot in the bank, one for each filler slot
    pairs = 2 * RELEASE_SHOTS;
    for (int p = 0; p < 2 * RELEASE_SHOTS; p++) begin
      pair_hash[p] = {8'd0, 2'd2, 3'd3};
      make_pair_set({8'(64 + p), bank, slice}, pair_hash[p], 8);
      pair_b1[p]  = set_b1;
      pair_tag[p] = set_tag;
    end
    for (int slot = 0; slot < behind; slot++) begin
      if (slot != ahead) begin
        pair_hash[pairs] = {8'd0, 2'd1, 3'd2};
        make_pair_set({8'(192 + slot), 2'(slot), slice ^ 3'd1}, pair_hash[pairs], 8);
        pair_b1[pairs]  = set_b1;
        pair_tag[pairs] = set_tag;
        pairs++;
      end
    end

    // Fill every pair, one entry a round, so each goes to its own bucket
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < pairs; p++) begin
        pair_id[p].push_back(new_record_id());
        send_record(pair_b1[p][i], pair_tag[p][i], pair_id[p][i]);
      end
      drain();
    end

    for (int shot = 0; shot < RELEASE_SHOTS; shot++) begin
      filler = 2 * RELEASE_SHOTS;
      for (int slot = 0; slot <= behind; slot++) begin
        if (slot == ahead) begin
          pair = 2 * shot;
        end else if (slot == behind) begin
          pair = 2 * shot + 1;
        end else begin
          pair = filler;
          filler++;
        end
        send_record(pair_b1[pair][0], tag_with_fold(pair_hash[pair]), new_record_id());
      end

      // Entries of the later chain's bucket in the bank, after the gap
      send_idle(shot);
      pair = 2 * shot + 1;
      for (int i = 0; i < 8; i += 2) begin
        send_record(pair_b1[pair][i], pair_tag[pair][i], new_record_id(), 1'b1, 1'b1, WANT_DUP,
                    pair_id[pair][i]);
      end
      drain();
    end
  endtask

  // ----------------------------------------------------------
  // Victim choice when a chain returns to a bank
  // ----------------------------------------------------------

  // Bucket k of a path that starts and ends in the home bucket, row 0 of
  // the home bank. Bucket k lies in slice home + k, so neighbours are in
  // different slices, and in another bank where the slice comes round to
  // the home slice, so the path meets the home bank only at its ends. An
  // away path keeps out of the home slice between its ends: bucket k lies
  // in slice home + 1 + (k - 1) mod 7.
  function automatic logic [12:0] path_bucket(input int k, input logic [2:0] slice,
                                              input logic [1:0] bank, input bit away = 1'b0);
    logic [2:0] path_slice;
    logic [1:0] path_bank;
    if (k % MAX_KICKS == 0) begin
      return {8'd0, bank, slice};
    end
    path_slice = away ? slice + 3'd1 + 3'((k - 1) % 7) : slice + 3'(k);
    path_bank  = path_slice == slice ? bank ^ 2'd1 : bank;
    return {8'(k), path_bank, path_slice};
  endfunction

  // A chain of 32 kicks follows a path of full buckets P0 to P31 and comes
  // back to P0 with its last kick. Every entry of Pk has its other bucket
  // in Pk+1, so the path is the same whichever way a bank evicts. The
  // chain starts with the insert of F into P0. While it runs, inserts N1
  // to N3 of other chains evict three times from a full bucket Q of the
  // same bank, each victim moving to a bucket with a free way. When the
  // last kick reaches P0 the bank has evicted four times since F's insert
  // filled way p, and F's chain is the one that the bank records.
  //   A: the pointer names way p again, so F leaves as the eviction record
  //      and a later lookup of F is new.
  //   B: the bank skips way p and evicts the next way, which holds an
  //      entry that P0 held before F. F stays.
  // The home bank must not have evicted since rst_n, because only then is
  // F's chain recorded whatever its number. With behind_other set, a
  // chain of 32 kicks in other banks starts first, so that F's chain is
  // not the only one in flight. With away set, the chain follows the away
  // path, so that the last message to reach the home slice before the
  // chain's return is from another chain.
  task automatic chain_return(input logic [2:0] slice, input logic [1:0] bank,
                              input bit behind_other, input bit away = 1'b0);
    logic [12:0] path_b1  [MAX_KICKS][$];
    logic [33:0] path_tag [MAX_KICKS][$];
    logic [12:0] zv_b1    [4][$];
    logic [33:0] zv_tag   [4][$];
    logic [12:0] y_b1     [$];
    logic [33:0] y_tag    [$];
    logic [12:0] d_b1     [$];
    logic [33:0] d_tag    [$];
    logic [12:0] z_bucket [4];
    logic [12:0] home;
    logic [12:0] q_bucket;
    logic [12:0] y_bucket;
    logic [33:0] f_tag;
    logic [27:0] f_id;
    logic [46:0] f_key;
    logic [46:0] gone_key;
    logic [31:0] kicks_before;
    logic [31:0] kicks;
    int          records_before;
    int          records_expected;
    int          home_records;
    bit          original;
    bit          f_left;

    // Path entries, four a bucket
    home = path_bucket(0, slice, bank, away);
    for (int k = 0; k < MAX_KICKS; k++) begin
      for (int i = 0; i < 4; i++) begin
        path_b1[k].push_back(path_bucket(k, slice, bank, away));
        path_tag[k].push_back(tag_with_fold(path_bucket(k, slice, bank, away)
                                            ^ path_bucket(k + 1, slice, bank, away)));
        if (tag_hash(path_tag[k][i]) != (path_bucket(k, slice, bank, away)
                                         ^ path_bucket(k + 1, slice, bank, away))) begin
          fail($sformatf("path bucket %0d: tag hash differs from the pair", k));
        end
      end
    end

    // Q in the home bank, whose entries have Z0 to Z3, holding 0 to 3
    // entries, as their other buckets
    q_bucket = {8'd40, bank, slice};
    for (int j = 0; j < 4; j++) begin
      z_bucket[j] = {8'(41 + j), bank, slice ^ 3'd4};
      make_pair_set(z_bucket[j], {8'd0, 2'd2, 3'd3}, 2 * j);
      zv_b1[j]  = set_b1;
      zv_tag[j] = set_tag;
    end

    // Y, the full other bucket of N1 to N3, and the pair of the other chain
    y_bucket = {8'd46, bank, slice ^ 3'd2};
    make_pair_set(y_bucket, {8'd0, 2'd1, 3'd5}, 8);
    y_b1  = set_b1;
    y_tag = set_tag;
    make_pair_set({8'd200, bank ^ 2'd1, slice ^ 3'd1}, {8'd0, 2'd3, 3'd6}, 9);
    d_b1  = set_b1;
    d_tag = set_tag;

    // Fill, one entry a bucket a round, so every tie goes to the bucket
    // that the entry names first
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < MAX_KICKS; k++) begin
        send_record(path_b1[k][round], path_tag[k][round], new_record_id());
      end
      for (int i = 2 * round; i < 2 * round + 2; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i < 2 * j) begin
            send_record(zv_b1[j][i], zv_tag[j][i], new_record_id());
          end
        end
        send_record(y_b1[i], y_tag[i], new_record_id());
        if (behind_other) begin
          send_record(d_b1[i], d_tag[i], new_record_id());
        end
      end
      drain();
    end
    for (int j = 0; j < 4; j++) begin
      send_record(q_bucket, tag_with_fold(q_bucket ^ z_bucket[j]), new_record_id(), 1'b1, 1'b1,
                  WANT_NEW);
      drain();
    end
    apb_read(REG_CNT_KICKS, kicks_before);
    if (kicks_before != 0) begin
      fail($sformatf("%0d kicks while the path and Q filled", kicks_before));
    end

    // The other chain, F's chain and the three evictions in Q
    records_before   = evicted_key.size();
    records_expected = 1;
    if (behind_other) begin
      send_record(d_b1[8], d_tag[8], new_record_id());
      records_expected++;
    end
    f_tag = tag_with_fold(home ^ path_bucket(1, slice, bank, away));
    f_id  = new_record_id();
    f_key = fp_key(home, f_tag);
    send_record(home, f_tag, f_id, 1'b1, 1'b1, WANT_NEW);
    for (int n = 0; n < 3; n++) begin
      send_record(q_bucket, tag_with_fold(q_bucket ^ y_bucket), new_record_id(), 1'b1, 1'b1,
                  WANT_NEW);
    end
    drain();
    apb_read(REG_CNT_KICKS, kicks);
    if (kicks != kicks_before + MAX_KICKS * records_expected + 3) begin
      fail($sformatf("chain return gave %0d kicks, expected %0d", kicks - kicks_before,
                     MAX_KICKS * records_expected + 3));
    end
    if (evicted_key.size() != records_before + records_expected) begin
      fail($sformatf("chain return gave %0d eviction records, expected %0d",
                     evicted_key.size() - records_before, records_expected));
    end

    // The record that left P0
    home_records = 0;
    f_left       = 1'b0;
    for (int r = records_before; r < evicted_key.size(); r++) begin
      gone_key = evicted_key[r];
      if (gone_key[12:0] != home) begin
        continue;
      end
      home_records++;
      f_left |= gone_key == f_key;
      original = 1'b0;
      for (int i = 0; i < 4; i++) begin
        original |= gone_key == fp_key(home, path_tag[0][i]);
      end
      if (!B_STEPPING && (gone_key != f_key || evicted_id[r] != f_id)) begin
        fail($sformatf("chain return, A: tag %h id %h left %h, expected F (tag %h id %h)",
                       gone_key[46:13], evicted_id[r], home, f_tag, f_id));
      end
      if (B_STEPPING && !original) begin
        fail($sformatf("chain return, B: tag %h id %h left %h, expected an entry held before F",
                       gone_key[46:13], evicted_id[r], home));
      end
    end
    if (home_records != 1) begin
      fail($sformatf("chain return: %0d eviction records from the home bucket", home_records));
    end
    if (f_left) begin
      $display("chain return to slice %0d bank %0d: F evicted", slice, bank);
    end else begin
      $display("chain return to slice %0d bank %0d: an entry held before F evicted", slice, bank);
    end

    // F again: new after its eviction in A, still held in B
    if (B_STEPPING) begin
      send_record(home, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, f_id);
    end else begin
      send_record(home, f_tag, new_record_id(), 1'b1, 1'b1, WANT_NEW);
    end
    drain();
  endtask

  // ----------------------------------------------------------
  // Victim pointer and free ways in every bank
  // ----------------------------------------------------------

  // Buckets of the case for bank b (slice b % 8, bank b / 8) lie in rows
  // 8b to 8b + 7, so the 32 banks never share a bucket
  function automatic logic [12:0] victim_bucket(input int b, input int row, input int bank,
                                                input int slice);
    return {8'(8 * b + row), 2'(b / 8) ^ 2'(bank), 3'(b % 8) ^ 3'(slice)};
  endfunction

  // Bucket X of each bank takes four entries A0 to A3 while their other
  // buckets Z0 to Z3 hold 0 to 3 entries, so each tie goes to X. Four
  // inserts N1 to N4 then meet X and their full bucket Y. In the A
  // stepping the pointer names ways 0, 1, 2 and 3 in turn. In the B
  // stepping the bank's first eviction takes way 1 instead when its chain
  // is chain 0, and the pointer goes on from the way after the evicted
  // one. Either way the four evictions take four different ways, so they
  // take the four A entries, whatever their ways, and each A moves to its
  // Z in one kick. A wrong pointer evicts an N, whose kick meets the full Y.
  task automatic victims_in_every_bank();
    logic [12:0] x_bucket [32];
    logic [12:0] y_bucket [32];
    logic [12:0] z_bucket [32][4];
    logic [12:0] a_b1     [$];
    logic [33:0] a_tag    [$];
    logic [12:0] yw_b1    [32][$];
    logic [33:0] yw_tag   [32][$];
    logic [12:0] zv_b1    [32][4][$];
    logic [33:0] zv_tag   [32][4][$];
    logic [31:0] kicks;
    logic [31:0] kicks_before;
    int          evictions;
    int          order;

    for (int b = 0; b < 32; b++) begin
      x_bucket[b] = victim_bucket(b, 0, 0, 0);
      y_bucket[b] = victim_bucket(b, 0, 0, 5);
      make_pair_set(y_bucket[b], {8'd4, 2'd2, 3'd6}, 8);
      yw_b1[b]  = set_b1;
      yw_tag[b] = set_tag;
      for (int i = 0; i < 4; i++) begin
        z_bucket[b][i] = victim_bucket(b, i, 0, i + 1);
        make_pair_set(z_bucket[b][i], {8'd4, 2'd0, 3'd3}, 2 * i);
        zv_b1[b][i]  = set_b1;
        zv_tag[b][i] = set_tag;
      end
    end

    // Fill Y and its partner, and Z1 to Z3 to 1, 2 and 3 entries
    for (int round = 0; round < 8; round++) begin
      for (int b = 0; b < 32; b++) begin
        send_record(yw_b1[b][round], yw_tag[b][round], new_record_id());
        for (int i = 1; i < 4; i++) begin
          if (round < 2 * i) begin
            send_record(zv_b1[b][i][round], zv_tag[b][i][round], new_record_id());
          end
        end
      end
      drain();
    end

    // A0 to A3 into X, each on a tie
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 32; b++) begin
        a_b1.push_back(x_bucket[b]);
        a_tag.push_back(tag_with_fold(x_bucket[b] ^ z_bucket[b][i]));
        send_record(a_b1[$], a_tag[$], new_record_id(), 1'b1, 1'b1, WANT_NEW);
      end
      drain();
    end
    apb_expect(REG_CNT_KICKS, 0, "kicks while buckets fill");

    // N1 to N4: one eviction in every bank per round, each a chain of one
    // kick. The order of the banks changes from round to round.
    evictions = count_evict;
    for (int round = 0; round < 4; round++) begin
      apb_read(REG_CNT_KICKS, kicks_before);
      for (int b = 0; b < 32; b++) begin
        order = (b * 7 + round * 11) % 32;
        a_b1.push_back(x_bucket[order]);
        a_tag.push_back(tag_with_fold(x_bucket[order] ^ y_bucket[order]));
        send_record(a_b1[$], a_tag[$], new_record_id(), 1'b1, 1'b1, WANT_NEW);
      end
      drain();
      apb_read(REG_CNT_KICKS, kicks);
      if (kicks != kicks_before + 32) begin
        fail($sformatf("eviction %0d in every bank gave %0d kicks, expected 32", round + 1,
                       kicks - kicks_before));
      end
    end
    if (count_evict != evictions) begin
      fail($sformatf("%0d eviction records from chains of one kick", count_evict - evictions));
    end

    // Every A and N is still held
    lookup_all(a_b1, a_tag);
    drain();
  endtask

  // ----------------------------------------------------------
  // Test: chains
  // ----------------------------------------------------------

  logic [12:0] bank_b1     [40][$];
  logic [33:0] bank_tag    [40][$];
  logic [12:0] bank_bucket [40];
  logic [12:0] bank_hash   [40];

  // A fresh fingerprint into a full pair starts a chain of 32 kicks
  function automatic void fresh_into(input int p);
    bank_tag[p].push_back(tag_with_fold(bank_hash[p]));
    bank_b1[p].push_back(random_below(2) == 0 ? bank_bucket[p] : bank_bucket[p] ^ bank_hash[p]);
    send_record(bank_b1[p][$], bank_tag[p][$], new_record_id());
  endfunction

  // One full bucket pair in each of the 32 banks, and eight more pairs for
  // other chains, each pair in a row of its own so that no two pairs share
  // a bucket
  task automatic probes_in_every_bank();
    logic [12:0] bucket;
    logic [12:0] hash;
    logic [31:0] kicks;
    int          evictions;
    int          others;
    int          place;

    // Filling both buckets of a pair takes no kick: each insert goes to the
    // bucket with more free ways. Free ways seen by a probe may lag inserts
    // still in flight, so each round is drained before the next
    for (int p = 0; p < 40; p++) begin
      bucket = {8'(100 + p), 2'(p / 8), 3'(p % 8)};
      hash   = {8'd0, 2'(p % 4), 3'(1 + p % 7)};
      make_pair_set(bucket, hash, 9);
      bank_b1[p]     = set_b1;
      bank_tag[p]    = set_tag;
      bank_bucket[p] = bucket;
      bank_hash[p]   = hash;
    end
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 40; p++) begin
        send_record(bank_b1[p][i], bank_tag[p][i], new_record_id());
      end
      drain();
    end
    apb_expect(REG_CNT_KICKS, 0, "kicks while pairs fill");

    // A ninth fingerprint in each of eight pairs: eight chains of exactly
    // 32 kicks, each ending in one eviction
    evictions = count_evict;
    for (int p = 0; p < 8; p++) begin
      send_record(bank_b1[p][8], bank_tag[p][8], new_record_id());
    end
    drain();
    apb_expect(REG_CNT_KICKS, 8 * 32, "kicks of eight full chains");
    if (count_evict != evictions + 8) begin
      fail($sformatf("eight full chains gave %0d eviction records", count_evict - evictions));
    end

    // Probes of every entry of a pair while its chain runs, so that probes
    // meet departure records in every bank and chain slot
    for (int group = 1; group < 4; group++) begin
      for (int p = 8 * group; p < 8 * group + 8; p++) begin
        send_record(bank_b1[p][8], bank_tag[p][8], new_record_id());
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 8; i++) begin
          for (int p = 8 * group; p < 8 * group + 8; p++) begin
            send_record(bank_b1[p][i], bank_tag[p][i], new_record_id(), i == 0 && p == 8 * group,
                        i == 7 && p == 8 * group + 7);
          end
        end
      end
      drain();
    end
    apb_read(REG_CNT_KICKS, kicks);
    if (kicks < 32 * 32) begin
      fail($sformatf("CNT_KICKS %0d after 32 full chains", kicks));
    end

    // Probes on departure records in every chain slot: up to seven other
    // chains start first, then a chain in the bank under test, whose held
    // entries are probed while it runs
    for (int pass = 0; pass < 8; pass++) begin
      for (int p = 0; p < 32; p++) begin
        others = (p + pass) % 8;
        for (int other = 0; other < others; other++) begin
          fresh_into(32 + other);
        end
        fresh_into(p);
        place = 0;
        for (int i = 0; i < 100; i++) begin
          for (int tries = 0; tries < bank_b1[p].size(); tries++) begin
            place = (place + 1) % bank_b1[p].size();
            if (held.exists(fp_key(bank_b1[p][place], bank_tag[p][place]))
                || place == bank_b1[p].size() - 1) begin
              break;
            end
          end
          send_record(bank_b1[p][place], bank_tag[p][place], new_record_id(), i == 0, i == 99);
        end
        drain();
      end
    end
  endtask

  // ----------------------------------------------------------
  // Kick step
  // ----------------------------------------------------------

  // A ninth fingerprint F in a full bucket pair starts the only chain in
  // the index, which goes back and forth between the pair's two slices
  // for 32 kicks. Between F's new result and the eviction record lie the
  // 32 kick steps, and the difference between the paths by which the two
  // results reach the stream: the insert's way to the slice and the
  // eviction's way back, against the new result's own way out. Rounded
  // over 32 kicks, that difference changes the step only once it reaches
  // 16 cycles.
  task automatic kick_step();
    logic [12:0] pair_b1  [$];
    logic [33:0] pair_tag [$];
    logic [12:0] f_b1;
    logic [33:0] f_tag;
    logic [46:0] f_key;
    longint      span;
    int          step;
    int          records_before;
    int          ready_before;

    ready_before  = ready_percent;
    ready_percent = 100;
    fill_pair(bucket_at(9, 3'd1, 2'd2), {8'd0, 2'd1, 3'd3}, pair_b1, pair_tag);
    drain();

    records_before = evicted_key.size();
    f_b1  = pair_b1[0];
    f_tag = tag_with_fold(pair_b1[0] ^ pair_b1[1]);
    f_key = fp_key(f_b1, f_tag);
    send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_NEW);
    drain();
    if (evicted_key.size() != records_before + 1 || !new_at.exists(f_key)) begin
      fail($sformatf("kick step: %0d eviction records from one full chain",
                     evicted_key.size() - records_before));
    end else begin
      span = evicted_at[$] - new_at[f_key];
      step = int'((span + MAX_KICKS / 2) / MAX_KICKS);
      $display("FIGURE kick_chain_cycles %0d", span);
      $display("FIGURE kick_step_cycles %0d", step);
      if (step > KICK_STEP_LIMIT) begin
        fail($sformatf("kick step of %0d cycles (%0d cycles for 32 kicks), limit %0d", step,
                       span, KICK_STEP_LIMIT));
      end
    end
    ready_percent = ready_before;
  endtask

  task automatic test_chains();
    logic [12:0] pair_b1 [8][$];
    logic [33:0] pair_tag [8][$];
    logic [12:0] bucket;
    logic [31:0] status;
    logic [31:0] kicks;
    logic [31:0] value;
    int          evictions;

    reset_both();
    kick_step();
    check_counters("kick step");
    main_reset();
    wait_ready();
    probes_in_every_bank();
    check_counters("every bank");
    apb_read(REG_CNT_KICKS, kicks);

    // Nine fingerprints in one bucket pair: a 32-kick chain and an eviction
    evictions = count_evict;
    bucket = random_bucket();
    make_pair_set(bucket, pair_hash(3'd3), 9);
    pair_b1[0]  = set_b1;
    pair_tag[0] = set_tag;
    for (int i = 0; i < 9; i++) begin
      send_record(pair_b1[0][i], pair_tag[0][i], new_record_id());
      drain();
    end
    if (count_evict != evictions + 1) begin
      fail($sformatf("nine fingerprints in one pair gave %0d eviction records",
                     count_evict - evictions));
    end
    apb_expect(REG_CNT_KICKS, kicks + 32, "kicks of one full chain");
    check_counters("nine in one pair");

    // Looking all nine up again re-inserts the evicted one
    lookup_all(pair_b1[0], pair_tag[0]);
    drain();
    check_counters("nine again");

    // Results stalled for 600 cycles with two 32-kick chains on one chain
    // slot: the second chain starts after the first has ended
    for (int p = 1; p < 3; p++) begin
      bucket = random_bucket();
      make_pair_set(bucket, pair_hash(3'(p + 3)), 9);
      pair_b1[p]  = set_b1;
      pair_tag[p] = set_tag;
      for (int i = 0; i < 8; i++) begin
        send_record(pair_b1[p][i], pair_tag[p][i], new_record_id());
      end
    end
    drain();
    evictions = count_evict;
    results_stall = 1'b1;
    repeat (2) @(posedge clk);
    send_record(pair_b1[1][8], pair_tag[1][8], new_record_id());
    repeat (300) @(posedge clk);
    send_record(pair_b1[2][8], pair_tag[2][8], new_record_id());
    repeat (100) @(posedge clk);
    apb_read(REG_STATUS, status);
    if (status[19:16] == 4'd0 || status[12:8] == 5'd0) begin
      fail($sformatf("STATUS %h with two chains and their lookups held", status));
    end
    repeat (200) @(posedge clk);
    results_stall = 1'b0;
    drain();
    if (count_evict != evictions + 2) begin
      fail($sformatf("two stalled chains gave %0d eviction records", count_evict - evictions));
    end
    check_counters("stalled chains");

    // Eight chains in flight at once, a ninth waiting, with back-pressure
    for (int p = 0; p < 8; p++) begin
      bucket = random_bucket();
      make_pair_set(bucket, pair_hash(3'(p)), 9);
      pair_b1[p]  = set_b1;
      pair_tag[p] = set_tag;
      for (int i = 0; i < 8; i++) begin
        send_record(pair_b1[p][i], pair_tag[p][i], new_record_id());
      end
    end
    drain();
    ready_percent = 60;
    for (int p = 0; p < 8; p++) begin
      send_record(pair_b1[p][8], pair_tag[p][8], new_record_id());
    end
    for (int p = 0; p < 8; p++) begin
      lookup_all(pair_b1[p], pair_tag[p]);
    end
    drain();
    for (int p = 0; p < 8; p++) begin
      lookup_all(pair_b1[p], pair_tag[p]);
    end
    drain();
    ready_percent = 100;
    check_counters("eight chains");

    // Ten chains against eight slots while results are stalled: every
    // eviction record keeps its slot until it has left, so once the first
    // eight chains have made their kicks no other chain starts
    for (int p = 0; p < 8; p++) begin
      bucket = random_bucket();
      make_pair_set(bucket, pair_hash(3'(p + 1)), 10);
      pair_b1[p]  = set_b1;
      pair_tag[p] = set_tag;
      for (int i = 0; i < 8; i++) begin
        send_record(pair_b1[p][i], pair_tag[p][i], new_record_id());
      end
    end
    drain();
    evictions = count_evict;
    apb_read(REG_CNT_KICKS, kicks);
    results_stall = 1'b1;
    for (int p = 0; p < 8; p++) begin
      send_record(pair_b1[p][8], pair_tag[p][8], new_record_id());
    end
    send_record(pair_b1[0][9], pair_tag[0][9], new_record_id());
    send_record(pair_b1[1][9], pair_tag[1][9], new_record_id());
    for (int polls = 0; polls < 100; polls++) begin
      apb_read(REG_CNT_KICKS, value);
      if (value >= kicks + 8 * 32) begin
        break;
      end
    end
    apb_read(REG_STATUS, status);
    if (status[19:16] != 4'd8) begin
      fail($sformatf("STATUS %h: expected eight chains held with results stalled", status));
    end
    apb_expect(REG_CNT_KICKS, kicks + 8 * 32, "kicks of eight chains with results stalled");
    results_stall = 1'b0;
    drain();
    if (count_evict < evictions + 10) begin
      fail($sformatf("ten chains gave %0d eviction records", count_evict - evictions));
    end
    check_counters("ten chains stalled");
    check_held("chains end");
  endtask

  // ----------------------------------------------------------
  // Inserts that wait for a chain slot
  // ----------------------------------------------------------

  // Sixteen lookups, one in each window place, wait for a chain slot
  // behind eight long chains. Each has four free ways in X and one in Y,
  // so it must insert into X. The last fingerprint of the pair V and Y
  // then finds one free way in Y and takes no kick.
  task automatic inserts_behind_chains();
    logic [12:0] v_bucket [16];
    logic [12:0] x_bucket [16];
    logic [12:0] vy_b1    [16][$];
    logic [33:0] vy_tag   [16][$];
    logic [12:0] long_b1  [8][$];
    logic [33:0] long_tag [8][$];
    logic [31:0] kicks;
    logic [31:0] kicks_before;

    for (int k = 0; k < 16; k++) begin
      v_bucket[k] = {8'(200 + k), 2'(k % 4), 3'(k % 8)};
      x_bucket[k] = v_bucket[k] ^ {8'd0, 2'd3, 3'd7};
      make_pair_set(v_bucket[k], {8'd0, 2'd1, 3'd2}, 8);
      vy_b1[k]  = set_b1;
      vy_tag[k] = set_tag;
    end
    for (int p = 0; p < 8; p++) begin
      make_pair_set({8'(220 + p), 2'(p % 4), 3'(p % 8)}, {8'd0, 2'(p % 4), 3'(1 + p % 7)}, 9);
      long_b1[p]  = set_b1;
      long_tag[p] = set_tag;
    end

    // V takes four entries and Y three, each insert into the emptier bucket
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 16 && i < 7; k++) begin
        send_record(vy_b1[k][i], vy_tag[k][i], new_record_id());
      end
      for (int p = 0; p < 8; p++) begin
        send_record(long_b1[p][i], long_tag[p][i], new_record_id());
      end
      drain();
    end

    // Eight chains take every slot, then the sixteen lookups queue up
    for (int p = 0; p < 8; p++) begin
      send_record(long_b1[p][8], long_tag[p][8], new_record_id());
    end
    for (int k = 0; k < 16; k++) begin
      send_record(x_bucket[k], tag_with_fold(x_bucket[k] ^ vy_b1[k][1]), new_record_id(),
                  1'b1, 1'b1, WANT_NEW);
    end
    drain();

    apb_read(REG_CNT_KICKS, kicks_before);
    for (int k = 0; k < 16; k++) begin
      send_record(vy_b1[k][7], vy_tag[k][7], new_record_id(), 1'b1, 1'b1, WANT_NEW);
    end
    drain();
    apb_read(REG_CNT_KICKS, kicks);
    if (kicks != kicks_before) begin
      fail($sformatf("%0d kicks for inserts into buckets with a free way", kicks - kicks_before));
    end
  endtask

  // ----------------------------------------------------------
  // Test: records
  // ----------------------------------------------------------

  // Probes meet departure records in every bank and chain slot. Pairs j
  // and j + 16 share their two banks, so two chains pass each bank at
  // once. Each round starts eight chains of 32 kicks in one group of
  // pairs, and probes every held entry of the group while they run. Chain
  // slots are taken in issue order, and the two chains of a bank hold slots
  // that differ in bit 0, bit 1, bit 2 or all three bits, a quarter of the
  // rounds each. Within a quarter every pair takes every slot once. A
  // release of one chain must never hide the record of the other, and a
  // probe that passes a kick before its release must find the entry in the
  // source bank's record.
  task automatic test_records();
    logic [12:0] pair_b1  [32][$];
    logic [33:0] pair_tag [32][$];
    logic [12:0] bucket;
    int          members  [8];
    int          place    [32];
    int          lows     [4];
    int          group;
    int          mask;
    int          rotation;
    int          swap;
    int          count;
    int          slot;
    int          pair;
    int          evictions;
    logic [31:0] kicks;

    reset_both();

    // Inserts that wait for a chain slot keep their bucket choice
    inserts_behind_chains();
    check_counters("inserts behind chains");
    apb_read(REG_CNT_KICKS, kicks);

    for (int j = 0; j < 32; j++) begin
      bucket = {8'(40 + j), 2'((j % 16) / 8), 3'(j % 8)};
      make_pair_set(bucket, {8'd0, 2'd2, 3'd3}, 9);
      pair_b1[j]  = set_b1;
      pair_tag[j] = set_tag;
      place[j]    = 0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 32; j++) begin
        send_record(pair_b1[j][i], pair_tag[j][i], new_record_id());
      end
      drain();
    end
    apb_expect(REG_CNT_KICKS, kicks, "kicks while the pairs fill");

    evictions = count_evict;
    for (int round = 0; round < 128; round++) begin
      group    = round % 4;
      mask     = round < 32 ? 4 : round < 64 ? 1 : round < 96 ? 2 : 7;
      rotation = round / 4 % 4;
      swap     = round / 16 % 2;
      count    = 0;
      for (int i = 0; i < 8; i++) begin
        if (i < (i ^ mask)) begin
          lows[count] = i;
          count++;
        end
      end
      for (int k = 0; k < 4; k++) begin
        slot                 = lows[(k + rotation) % 4];
        members[slot]        = 4 * group + k + 16 * swap;
        members[slot ^ mask] = 4 * group + k + 16 * (1 - swap);
      end

      // Eight chains, their slots taken in this order
      for (int i = 0; i < 8; i++) begin
        pair = members[i];
        pair_tag[pair].push_back(tag_with_fold(pair_b1[pair][0] ^ pair_b1[pair][1]));
        pair_b1[pair].push_back(pair_b1[pair][random_below(2)]);
        send_record(pair_b1[pair][$], pair_tag[pair][$], new_record_id());
      end

      // Held entries of every pair in turn, while the chains run
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < 8; i++) begin
          pair = members[i];
          for (int tries = 0; tries < pair_b1[pair].size(); tries++) begin
            place[pair] = (place[pair] + 1) % pair_b1[pair].size();
            if (held.exists(fp_key(pair_b1[pair][place[pair]], pair_tag[pair][place[pair]]))) begin
              break;
            end
          end
          send_record(pair_b1[pair][place[pair]], pair_tag[pair][place[pair]], new_record_id());
        end
      end
      drain();
    end
    if (count_evict < evictions + 8 * 128) begin
      fail($sformatf("%0d chains of 32 kicks gave %0d eviction records", 8 * 128,
                     count_evict - evictions));
    end
    check_counters("records end");
    check_held("records end");
  endtask

  // ----------------------------------------------------------
  // Test: ordering
  // ----------------------------------------------------------

  // After "Verification of Coherence Protocols against Shared Memory
  // Consistency Models using Test Model-Checking" (Gopalakrishnan,
  // University of Utah). An address is a fingerprint, a write is the
  // insert of a fingerprint with an ID, and a read is a lookup's outcome,
  // new reading the initial value. Program order is stream order. Every
  // check below is an equality compare of IDs.
  task automatic test_ordering();
    logic [12:0] pair_b1 [$];
    logic [33:0] pair_tag [$];
    logic [12:0] w_b1 [$];
    logic [33:0] w_tag [$];
    logic [12:0] x;
    logic [12:0] w;
    logic [12:0] f_b1;
    logic [33:0] f_tag;
    logic [12:0] g_b1;
    logic [33:0] g_tag;
    logic [27:0] first_id;
    logic [27:0] second_id;

    reset_both();
    for (int round = 0; round < 16; round++) begin
      x = random_bucket();
      make_pair_set(x, pair_hash(3'(round)), 8);
      pair_b1  = set_b1;
      pair_tag = set_tag;
      w = x ^ pair_hash(3'(round + 3));
      fill_pair(w, pair_hash(3'(round + 5)), w_b1, w_tag);

      // Violation 1 (a read misses an earlier write of its own): an insert
      // of F followed at once by a lookup of F must give F's ID
      f_b1     = pair_b1[0];
      f_tag    = pair_tag[0];
      first_id = new_record_id();
      send_record(f_b1, f_tag, first_id, 1'b1, 1'b0, WANT_NEW);
      send_record(f_b1, f_tag, new_record_id(), 1'b0, 1'b1, WANT_DUP, first_id);

      // Violation 2 (a read returns a later write): three lookups of G in
      // a row; the first must be new and the later ones must give its ID
      g_b1      = pair_b1[1];
      g_tag     = pair_tag[1];
      second_id = new_record_id();
      send_record(g_b1, g_tag, second_id, 1'b1, 1'b0, WANT_NEW);
      send_record(g_b1, g_tag, new_record_id(), 1'b0, 1'b0, WANT_DUP, second_id);
      send_record(g_b1, g_tag, new_record_id(), 1'b0, 1'b1, WANT_DUP, second_id);

      // Fill the pair, then kick it from the W side while F and G are read
      for (int i = 2; i < 8; i++) begin
        send_record(pair_b1[i], pair_tag[i], new_record_id());
      end
      drain();

      // Violation 4 (a later read returns an older value than an earlier
      // read): F and G are read while a chain moves entries of the pair.
      // The chain needs over 200 cycles to reach an eviction, so every
      // read here is issued before it
      send_record(x, tag_with_fold(x ^ w), new_record_id());
      for (int k = 0; k < 3; k++) begin
        send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, first_id);
        send_record(g_b1, g_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, second_id);
        send_idle(round % 5);
      end

      // Violation 5 (a read returns a value never written to its address):
      // fingerprints that share F's tag or bucket must never give F's ID
      send_record(f_b1 ^ tag_hash(f_tag), f_tag, new_record_id(), 1'b1, 1'b1, WANT_NEW);
      send_record(f_b1, f_tag ^ 34'h1, new_record_id(), 1'b1, 1'b1, WANT_NEW);
      send_record(f_b1 ^ 13'h100, f_tag, new_record_id(), 1'b1, 1'b1, WANT_NEW);
      drain();

      // Violation 3 (two writes of one address seen out of order): F is
      // pushed out by a ninth fingerprint's chains until it is evicted,
      // then written again; every later read must give the new ID
      for (int k = 0; k < 40 && held.exists(fp_key(f_b1, f_tag)); k++) begin
        send_record(x, tag_with_fold(x ^ w), new_record_id());
        send_record(x ^ tag_hash(pair_tag[0]), tag_with_fold(tag_hash(pair_tag[0])),
                    new_record_id());
        drain();
      end
      if (!held.exists(fp_key(f_b1, f_tag))) begin
        first_id = new_record_id();
        send_record(f_b1, f_tag, first_id, 1'b1, 1'b1, WANT_NEW);
        send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, first_id);
        send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, first_id);
        drain();
      end

      // Two-address program A (write F, write G, read G, read F): both
      // writes start chains in the full pair, and the reads follow at once
      f_b1  = pair_b1[2];
      f_tag = tag_with_fold(tag_hash(pair_tag[2]));
      g_b1  = pair_b1[3];
      g_tag = tag_with_fold(tag_hash(pair_tag[3]));
      first_id  = new_record_id();
      second_id = new_record_id();
      send_record(f_b1, f_tag, first_id, 1'b1, 1'b1, WANT_NEW);
      send_record(g_b1, g_tag, second_id, 1'b1, 1'b1, WANT_NEW);
      send_record(g_b1, g_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, second_id);
      send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, first_id);

      // Two-address program B (write F, read G, write G, read F): the
      // first lookup of G reads the initial value and writes G, then F and
      // G are read back
      g_b1  = pair_b1[4];
      g_tag = tag_with_fold(tag_hash(pair_tag[4]));
      first_id  = new_record_id();
      second_id = new_record_id();
      f_tag = tag_with_fold(tag_hash(pair_tag[5]));
      send_record(f_b1, f_tag, first_id, 1'b1, 1'b1, WANT_NEW);
      send_record(g_b1, g_tag, second_id, 1'b1, 1'b1, WANT_NEW);
      send_record(f_b1, f_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, first_id);
      send_record(g_b1, g_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, second_id);
      drain();
      lookup_all(pair_b1, pair_tag);
      drain();
    end
    check_counters("ordering end");
    check_held("ordering end");

    // Two write-backs pending when a read of the newer one's row is
    // dispatched, in bank 3 of two slices
    main_reset();
    wait_ready();
    two_pending_writes(3'd5, 2'd3);
    two_pending_writes(3'd2, 2'd3);
    check_counters("two pending writes");
    check_held("two pending writes");
  endtask

  // ----------------------------------------------------------
  // Two write-backs pending in one bank
  // ----------------------------------------------------------

  // Inserts of W, X, G and H reach one bank of the slice two cycles apart,
  // W ahead of the others by the gap. Y holds two entries, in ways 0 and 1,
  // and its other bucket two, so G and H both insert into Y. Where W's
  // write-back holds X, X and G are dispatched back to back and H reads Y
  // with both X's and G's write-backs pending, G's the newer. H must see
  // G in way 2 and take way 3, so G and H are both held afterwards.
  task automatic two_pending_writes(input logic [2:0] slice, input logic [1:0] bank);
    logic [12:0] y_bucket;
    logic [12:0] y_hash;
    logic [12:0] w_bucket;
    logic [12:0] x_bucket;
    logic [12:0] z_bucket;
    logic [12:0] y_b1  [$];
    logic [33:0] y_tag [$];
    logic [33:0] g_tag;
    logic [33:0] h_tag;
    logic [27:0] g_id;
    logic [27:0] h_id;

    for (int gap = 0; gap < 6; gap++) begin
      y_bucket = {8'(8 * gap), bank, slice};
      y_hash   = {8'd0, 2'd1, 3'd2};
      w_bucket = {8'(8 * gap + 1), bank, slice};
      x_bucket = {8'(8 * gap + 2), bank, slice};
      z_bucket = {8'(8 * gap + 3), bank ^ 2'd1, slice ^ 3'd1};

      make_pair_set(y_bucket, y_hash, 4);
      y_b1  = set_b1;
      y_tag = set_tag;
      lookup_all(y_b1, y_tag);
      drain();

      g_tag = tag_with_fold(y_hash);
      h_tag = tag_with_fold(y_hash);
      g_id  = new_record_id();
      h_id  = new_record_id();
      send_record(w_bucket, tag_with_fold({8'd0, 2'd2, 3'd4}), new_record_id(), 1'b1, 1'b1,
                  WANT_NEW);
      for (int i = 0; i < gap; i++) begin
        send_record(z_bucket, tag_with_fold({8'd0, 2'd0, 3'd2}), new_record_id(), 1'b1, 1'b1,
                    WANT_NEW);
      end
      send_record(x_bucket, tag_with_fold({8'd0, 2'd3, 3'd4}), new_record_id(), 1'b1, 1'b1,
                  WANT_NEW);
      send_record(y_bucket, g_tag, g_id, 1'b1, 1'b1, WANT_NEW);
      send_record(y_bucket, h_tag, h_id, 1'b1, 1'b1, WANT_NEW);
      drain();

      send_record(y_bucket, g_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, g_id);
      send_record(y_bucket, h_tag, new_record_id(), 1'b1, 1'b1, WANT_DUP, h_id);
      lookup_all(y_b1, y_tag);
      drain();
    end
  endtask

  // ----------------------------------------------------------
  // APB wait states and back-to-back transfers
  // ----------------------------------------------------------

  // Accesses follow 0 to 3 idle pclk cycles or come back to back with
  // psel held, while records stream. The read data of CNT_RECORDS must be
  // a count from within its own access: no less than the records whose
  // results had left before its setup phase, no more than the records
  // that the port had taken when it completed. A read straight after a
  // write of CHUNK_MASK returns the written value.
  function automatic void check_wait_states(input int expected, input string what);
    int states;
    states = int'((apb_done_time - apb_setup_time) / 10.0) - 2;
    if (states != expected) begin
      fail($sformatf("%s: %0d wait states, expected %0d", what, states, expected));
    end
  endfunction

  task automatic apb_wait_states();
    logic [31:0] value;
    logic [31:0] written;
    int          low;
    int          high;
    int          idle;

    gap_percent = 50;
    for (int i = 0; i < 400; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id(), i % 100 == 0, i % 100 == 99);
    end
    for (int i = 0; i < 48; i++) begin
      idle = random_below(6);
      if (idle < 4) begin
        repeat (idle) @(posedge pclk);
      end
      case (i % 4)
        0, 1: begin
          low = count_records;
          apb_read(REG_CNT_RECORDS, value);
          high = records_taken;
          if (value < low || value > high) begin
            fail($sformatf("CNT_RECORDS read %0d outside its access (%0d to %0d)", value, low,
                           high));
          end
        end
        2: begin
          written = 32'hFFE0_0000 | (32'(i) << 4);
          apb_write(REG_CHUNK_MASK, written);
          apb_expect(REG_CHUNK_MASK, written, "CHUNK_MASK read back to back after its write");
        end
        default: begin
          apb_expect(REG_VERSION, VERSION_VALUE, "VERSION among wait states");
        end
      endcase
    end
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
    drain();
    gap_percent = 0;
  endtask

  // ----------------------------------------------------------
  // Test: apb
  // ----------------------------------------------------------

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status;
    int          stalled;

    reset_both();

    // Identity, defaults and decoding
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION");
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "CHUNK_MASK default");
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b11 || status[31:20] != '0 || status[15:13] != '0 || status[7:2] != '0) begin
      fail($sformatf("STATUS after reset %h: expected ready and no chunk ID", status));
    end
    apb_expect(REG_ID_BASE, 0, "ID_BASE default");
    apb_expect(REG_ID_COUNT, 0, "ID_COUNT default");
    apb_expect(REG_ID_NEXT, 0, "ID_NEXT default");
    apb_write(REG_CHUNK_MASK, 32'h1234_5678);
    apb_expect(REG_CHUNK_MASK, 32'h1234_5678, "CHUNK_MASK write");
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
    apb_write(REG_ID_BASE, 32'hFFFF_FFFF);
    apb_expect(REG_ID_BASE, 32'h0FFF_FFFF, "ID_BASE reserved bits");
    apb_write(REG_VERSION, 32'h0, 1'b1);
    apb_write(REG_STATUS, 32'h0, 1'b1);
    apb_write(REG_ID_NEXT, 32'h5, 1'b1);
    apb_write(REG_CNT_NEW, 32'h5, 1'b1);
    apb_write(REG_CNT_DROPPED, 32'h5, 1'b1);
    apb_expect(REG_ID_NEXT, 0, "ID_NEXT after a refused write");
    apb_expect(REG_CNT_NEW, 0, "CNT_NEW after a refused write");
    apb_write(12'h00C, 32'h1, 1'b1);
    apb_read(12'h01C, value, 1'b1);
    apb_read(12'h040, value, 1'b1);
    apb_read(12'hFFC, value, 1'b1);
    apb_write(12'h800, 32'h1, 1'b1);

    // Four wait states for a clk domain register, five where the access
    // follows another at once
    repeat (2) @(posedge pclk);
    apb_read(REG_CNT_CHUNKS, value);
    check_wait_states(4, "CNT_CHUNKS read after an idle cycle");
    apb_read(REG_CNT_CHUNKS, value);
    check_wait_states(5, "CNT_CHUNKS read right after another");

    // Wait states and back-to-back transfers during traffic
    apb_wait_states();
    check_counters("wait states");

    // No ID after rst_n: data stalls until a range is written
    apb_write(REG_CHUNK_MASK, 32'h0);
    send_case(CASE_MASK_ZERO);
    stalled = 0;
    repeat (1500) begin
      @(posedge clk);
      if (s_axis_tready === 1'b0 && holding) begin
        stalled++;
      end
      if (m_axis_tvalid === 1'b1) begin
        fail("result while no chunk ID is held");
        break;
      end
    end
    if (stalled < 1000) begin
      fail($sformatf("stream stalled only %0d of 1500 cycles with no chunk ID", stalled));
    end
    if (expect_q.size() == 0) begin
      fail("no chunk waits for an ID");
    end

    // Ranges of three IDs each, one wrapping at 2^28
    add_range(28'hFFF_FFFE, 3);
    add_range(28'h000_0040, 2);
    repeat (400) @(posedge clk);
    apb_read(REG_STATUS, status);
    if (!status[1]) begin
      fail("STATUS bit 1 clear with every ID taken");
    end
    apb_expect(REG_ID_COUNT, 0, "ID_COUNT with every ID taken");
    add_range(28'h123_4560, 4);
    add_range(28'h000_0000, 0);
    add_range(28'h200_0000, 3);
    add_range(28'h300_0000, 1000);
    drain();
    apb_expect(REG_ID_COUNT, ids_left(), "ID_COUNT after the case");
    apb_expect(REG_ID_NEXT, range_base.size() > 0 ? range_base[0] : 0, "ID_NEXT");

    // Queue of four ranges, including the one in use: a fifth is refused
    add_range(28'h400_0000, 10);
    add_range(28'h500_0000, 10);
    add_range(28'h600_0000, 10);
    add_range(28'h700_0000, 10, 1'b1);
    apb_expect(REG_ID_COUNT, ids_left(), "ID_COUNT with the queue full");
    send_case(CASE_MASK_ZERO);
    send_case(CASE_MASK_ZERO);
    drain();
    apb_expect(REG_ID_COUNT, ids_left(), "ID_COUNT at the end");
    check_counters("apb end");

    // Four short ranges queued before the data, taken in turn by one packet
    main_reset();
    wait_ready();
    apb_write(REG_CHUNK_MASK, 32'h0);
    add_range(28'h0A0_0000, 3);
    add_range(28'h0B0_0000, 4);
    add_range(28'h0C0_0000, 2);
    add_range(28'h0D0_0000, 5);
    add_range(28'h0E0_0000, 5, 1'b1);
    apb_expect(REG_ID_COUNT, 14, "ID_COUNT with four short ranges");
    apb_expect(REG_ID_NEXT, 28'h0A0_0000, "ID_NEXT before the short ranges");
    send_case(CASE_MASK_ZERO);
    drain();
    apb_expect(REG_ID_COUNT, ids_left(), "ID_COUNT after the short ranges");
    apb_expect(REG_ID_NEXT, range_base.size() > 0 ? range_base[0] : 0, "ID_NEXT after the short ranges");
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
    check_counters("short ranges");
  endtask

  // ----------------------------------------------------------
  // Test: resets
  // ----------------------------------------------------------

  // Offers traffic, then asserts rst_n at a chosen beat and phase; the
  // rest of the interrupted packet is still sent and must be discarded
  task automatic reset_in_traffic(input int beats_before, input real phase, input int kind);
    int taken;
    bit data;
    data = kind != 0;
    add_range(28'h030_0000 + 28'(beats_before * 64), 500);

    // A write that completes in the clk cycle in which rst_n falls may be
    // written again after the sweep, so the range's handshake closes first
    repeat (REPLAY_EDGES) @(posedge clk);
    if (kind == 2) begin
      send_case(CASE_TLAST);
    end else if (kind == 1) begin
      send_case(CASE_SIZES, 200);
    end else begin
      for (int i = 0; i < 40; i++) begin
        send_record(random_bucket(), random_tag(), new_record_id(), i == 0, i == 39);
      end
    end
    taken = beats_taken;
    while (beats_taken < taken + beats_before) begin
      @(posedge clk);
    end
    #(phase * clk_period);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;

    // The rest of the packet is offered through the reset and discarded
    wait_ready();
    add_range(28'h040_0000 + 28'(beats_before * 64), 500);
    wait_stream_empty();
    repeat (40) @(posedge clk);
    if (!data && expect_q.size() != 0) begin
      fail("results expected from a record packet cut by rst_n");
    end
    drain();
    run_case(CASE_TLAST);
    check_counters($sformatf("rst_n after %0d beats", beats_before));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    int          count_before;

    reset_both();
    edge_checks = 1'b1;
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION after both resets");

    // rst_n with s_axis_tvalid high in every phase of a transfer: record
    // beats 1 and 2, data beats, at each place in the clk cycle
    for (int beat = 0; beat < 6; beat++) begin
      reset_in_traffic(beat, 0.1 + 0.15 * beat, 0);
      reset_in_traffic(beat + 3, 0.9 - 0.15 * beat, 1);
    end

    // rst_n around the beat that holds two chunk ends
    for (int beat = 35; beat < 40; beat++) begin
      reset_in_traffic(beat, 0.5, 2);
    end

    // rst_n while the stream is stalled waiting for a chunk ID
    main_reset();
    wait_ready();
    apb_write(REG_CHUNK_MASK, 32'h0);
    send_case(CASE_MASK_ZERO, 269);
    repeat (600) @(posedge clk);
    main_reset(RST_CYCLES, 0.55);
    wait_ready();
    wait_stream_empty();
    check_counters("rst_n in an ID stall");

    // rst_n alone after a CHUNK_MASK write: the mask returns to its default
    apb_write(REG_CHUNK_MASK, 32'h0);
    apb_expect(REG_CHUNK_MASK, 32'h0, "mask written");
    main_reset();
    wait_ready();
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "mask after rst_n alone");
    apb_read(REG_STATUS, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS %h after rst_n: expected ready and no chunk ID", status));
    end

    // rst_n held past its minimum length: every access to a clk-domain
    // register completes with an error while it is low, and VERSION without
    main_reset_start();
    repeat (RST_CYCLES) @(posedge pclk);
    apb_read(REG_STATUS, value, 1'b1);
    apb_write(REG_CHUNK_MASK, 32'h0000_3000, 1'b1);
    apb_read(REG_CHUNK_MASK, value, 1'b1);
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION with rst_n held");
    main_reset_end();
    wait_ready();
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "mask after a write refused in rst_n");
    add_range(28'h050_0000, 200);
    send_case(CASE_TLAST);
    drain();
    check_counters("after rst_n alone");

    // presetn alone in mid-traffic: the index, its mask and counters go on
    apb_write(REG_CHUNK_MASK, case_mask(CASE_MASK_OTHER));
    send_case(CASE_MASK_OTHER);
    for (int i = 0; i < 64; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id());
    end
    repeat (300) @(posedge clk);
    apb_reset();
    repeat (200) @(posedge clk);
    apb_reset(PRST_CYCLES, 0.9);
    wait_apb_release();
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION in the first cycle after presetn");
    drain();
    apb_expect(REG_CHUNK_MASK, case_mask(CASE_MASK_OTHER), "mask after presetn alone");
    check_counters("presetn in traffic");

    // A clk domain register in the first cycle after presetn's release is
    // refused, because the ready flag has not yet crossed again
    apb_reset(PRST_CYCLES, 0.5);
    wait_apb_release();
    apb_read(REG_CHUNK_MASK, value, 1'b1);
    apb_expect(REG_CHUNK_MASK, case_mask(CASE_MASK_OTHER), "mask in the second cycle after presetn");
    apb_write(REG_CHUNK_MASK, DEFAULT_MASK);

    // Both resets together in mid-traffic, each at its minimum length
    send_case(CASE_SIZES, 900);
    repeat (500) @(posedge clk);
    fork
      main_reset(RST_CYCLES, 0.7);
      apb_reset(PRST_CYCLES, 0.2);
    join
    wait_apb_release();
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION in the first cycle after both resets");
    wait_ready();
    wait_stream_empty();
    check_counters("both resets");

    // Access in the first cycle after the sweep: a first beat is waiting,
    // and a clk-domain register is read as soon as it is taken
    for (int i = 0; i < 4; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id());
    end
    main_reset();
    wait (main_quiet == 1'b0 && rst_n);
    count_before = beats_taken;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    apb_read(REG_STATUS, status);
    if (!status[0]) begin
      fail("STATUS not ready in the first cycle after the sweep");
    end
    if (beats_taken == count_before) begin
      fail("no beat taken in the first cycle after the sweep");
    end
    drain();
    check_counters("first cycle after rst_n");

    // A result waiting while rst_n is asserted between edges
    results_stall = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id());
    end
    repeat (200) @(posedge clk);
    main_reset(RST_CYCLES, 0.5);
    results_stall = 1'b0;
    wait_ready();
    check_counters("rst_n with results waiting");

    // With test_mode set, rst_n bypasses its synchronizer and the stream
    // port closes before the next clk edge
    edge_checks = 1'b0;
    test_mode   = 1'b1;
    repeat (4) @(posedge clk);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low before rst_n in test mode");
    end
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(0.1 * clk_period);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high with rst_n low in test mode");
    end
    repeat (RST_CYCLES) @(posedge clk);
    test_mode = 1'b0;
    main_reset_end();
    wait_ready();
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "mask after rst_n in test mode");
    check_counters("rst_n in test mode");

    // A register read across rst_n at every offset, and rst_n in the tail
    // of a write to each writable register and across a read
    mask_read_across_reset();
    write_across_reset(REG_CHUNK_MASK, "CHUNK_MASK");
    write_across_reset(REG_ID_BASE, "ID_BASE");
    write_across_reset(REG_ID_COUNT, "ID_COUNT");
    read_across_short_reset();
  endtask

  // ----------------------------------------------------------
  // Test: crossing
  // ----------------------------------------------------------

  // rst_n or presetn at every clk cycle of an APB access to a clk-domain
  // register; the access ends with an error or takes effect after the
  // sweep, and the next access works
  task automatic test_crossing();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    bit          error;
    bit          done;
    realtime     reset_time;
    realtime     ended_time;
    int          refused;
    int          carried;

    reset_both();
    edge_checks = 1'b1;
    refused = 0;
    carried = 0;
    for (int offset = 0; offset < 96; offset++) begin
      written = 32'h0000_1000 + offset;
      fork
        apb_access(1'b1, REG_CHUNK_MASK, written, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (offset) @(posedge clk);
          main_reset_start(0.1 + 0.01 * (offset % 50));
          reset_time = $realtime;
          repeat (RST_CYCLES - 1) @(posedge clk);
          main_reset_end(0.1 + 0.01 * (offset % 50));
        end
      join
      ended_time = apb_done_time;
      if (!done) begin
        fail($sformatf("offset %0d: access hung across rst_n", offset));
      end
      wait_ready();
      apb_read(REG_CHUNK_MASK, value);

      // A refused write changes nothing, and one completed without an error
      // after rst_n fell is carried out after the sweep. A write completed
      // just before may be cleared or written again.
      if (error) begin
        if (value != DEFAULT_MASK) begin
          fail($sformatf("offset %0d: refused, but mask reads %h after rst_n", offset, value));
        end
      end else if (ended_time > reset_time) begin
        if (value != written) begin
          fail($sformatf("offset %0d: access completed after rst_n but mask reads %h",
                         offset, value));
        end
      end else if (value != DEFAULT_MASK &&
                   !(value == written && reset_time - ended_time < REPLAY_EDGES * clk_period)) begin
        fail($sformatf("offset %0d: mask %h after rst_n, expected the default", offset, value));
      end
      refused += int'(error);
      carried += int'(!error && value == written);
      apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
      apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "access after the crossing sweep");
    end

    $display("rst_n across a mask write: %0d of 96 refused, %0d carried out after the sweep",
             refused, carried);

    // A read of a clk-domain register across rst_n
    for (int offset = 0; offset < 96; offset += 3) begin
      fork
        apb_access(1'b0, REG_ID_NEXT, '0, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (offset) @(posedge clk);
          main_reset(RST_CYCLES, 0.45);
        end
      join
      if (!done) begin
        fail($sformatf("offset %0d: read hung across rst_n", offset));
      end else if (!error && rdata != 0) begin
        fail($sformatf("offset %0d: ID_NEXT read %h", offset, rdata));
      end
      wait_ready();
    end

    // presetn across the same access: abandoned, then the next access works
    for (int offset = 0; offset < 96; offset++) begin
      note($sformatf("presetn at offset %0d", offset));
      written = 32'h0000_2000 + offset;
      fork
        apb_access(1'b1, REG_CHUNK_MASK, written, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (offset) @(posedge clk);
          #0.2;
          presetn = 1'b0;
          repeat (PRST_CYCLES) @(posedge pclk);
          #3.0;
          presetn = 1'b1;
        end
      join
      wait_apb_release();
      apb_expect(REG_VERSION, VERSION_VALUE, "VERSION in the first cycle after presetn");
      apb_read(REG_CHUNK_MASK, value);
      if (value != written && value != DEFAULT_MASK) begin
        fail($sformatf("offset %0d: mask %h after presetn", offset, value));
      end
      apb_write(REG_CHUNK_MASK, DEFAULT_MASK);
      apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "access after presetn");
    end

    // Both resets across the access
    for (int offset = 0; offset < 96; offset += 7) begin
      fork
        apb_access(1'b1, REG_ID_BASE, 32'h0ABC_0000 + offset, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (offset) @(posedge clk);
          fork
            main_reset(RST_CYCLES, 0.6);
            apb_reset();
          join
        end
      join
      wait_apb_release();
      wait_ready();
      apb_expect(REG_ID_BASE, 0, "ID_BASE after both resets");
    end
    check_counters("crossing end");
  endtask

  // ----------------------------------------------------------
  // Register read across rst_n
  // ----------------------------------------------------------

  // A CHUNK_MASK read meets rst_n at each clk cycle of its handshake. It
  // completes with an error, or with the value from before the reset or
  // the default after it.
  task automatic mask_read_across_reset();
    logic [31:0] rdata;
    logic [31:0] written;
    bit          error;
    bit          done;
    int          refused;
    int          kept;
    int          cleared;

    refused = 0;
    kept    = 0;
    cleared = 0;
    for (int offset = 0; offset < 96; offset++) begin
      written = 32'h1234_5670 + offset;
      apb_write(REG_CHUNK_MASK, written);
      fork
        apb_access(1'b0, REG_CHUNK_MASK, '0, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (offset) @(posedge clk);
          main_reset(RST_CYCLES, 0.45);
        end
      join
      if (!done) begin
        fail($sformatf("offset %0d: mask read hung across rst_n", offset));
      end else if (error) begin
        refused++;
      end else if (rdata == written) begin
        kept++;
      end else if (rdata == DEFAULT_MASK) begin
        cleared++;
      end else begin
        fail($sformatf("offset %0d: CHUNK_MASK read %h without error across rst_n", offset,
                       rdata));
      end
      wait_ready();
    end
    $display("mask reads across rst_n: %0d refused, %0d before the reset, %0d after it",
             refused, kept, cleared);
  endtask

  // ----------------------------------------------------------
  // Test: random start
  // ----------------------------------------------------------

  // The simulator fills every flop with random values; nothing is judged
  // until both resets have acted
  task automatic test_random_start();
    edge_checks = 1'b0;
    reset_both();
    edge_checks = 1'b1;
    apb_expect(REG_VERSION, VERSION_VALUE, "VERSION from a random start");
    apb_expect(REG_CHUNK_MASK, DEFAULT_MASK, "mask from a random start");
    check_counters("random start");
    add_range(28'h060_0000, 300);
    gap_percent   = 20;
    ready_percent = 50;
    for (int i = 0; i < 200; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id());
    end
    send_case(CASE_TLAST);
    drain();
    check_counters("random start traffic");
  endtask

  // ----------------------------------------------------------
  // Test: random traffic
  // ----------------------------------------------------------

  task automatic test_random();
    logic [12:0] known_b1 [$];
    logic [33:0] known_tag [$];
    int          pick;
    int          number;
    reset_both();
    add_range(28'h070_0000, 20000);
    gap_percent   = 15;
    ready_percent = 65;
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 40; i++) begin
        pick = random_below(10);
        if (pick < 4 || known_b1.size() == 0) begin
          known_b1.push_back(random_bucket());
          known_tag.push_back(random_tag());
          send_record(known_b1[$], known_tag[$], new_record_id());
        end else if (pick < 8) begin
          number = random_below(known_b1.size());
          send_record(known_b1[number], known_tag[number], new_record_id());
        end else begin
          make_pair_set(random_bucket(), pair_hash(3'(random_below(8))), 9);
          lookup_all(set_b1, set_tag);
        end
      end
      if (round % 10 == 5) begin
        send_case(CASE_TLAST);
      end
      drain();
    end
    check_counters("random end");
    check_held("random end");
  endtask

  // ----------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------

  task automatic test_workload();
    longint start_cycle;
    longint stop_cycle;
    int     records_sent;
    int     measured;
    real    rate;
    logic [31:0] status;

    reset_both();
    ready_percent = 100;
    gap_percent   = 0;

    // Fill to 90% with records offered back to back, 256 to a packet
    records_sent = 0;
    while (held.size() < FILL_TARGET) begin
      while (held.size() + expect_q.size() + beat_q.size() / 2 < FILL_TARGET + 64) begin
        if (beat_q.size() < 1024) begin
          for (int i = 0; i < 256; i++) begin
            send_record(random_bucket(), random_tag(), new_record_id(), i == 0, i == 255);
          end
          records_sent += 256;
        end else begin
          @(posedge clk);
        end
      end
      drain();
    end
    $display("FIGURE fill_entries %0d", held.size());
    $display("FIGURE fill_records %0d", records_sent);
    if (held.size() < FILL_TARGET) begin
      fail($sformatf("index holds %0d entries after the fill, below %0d", held.size(),
                     FILL_TARGET));
    end

    // Rate at that occupancy, records offered back to back
    measured = 1024;
    beats_taken = 0;
    for (int i = 0; i < measured; i++) begin
      send_record(random_bucket(), random_tag(), new_record_id(),
                  i % 256 == 0, i % 256 == 255);
    end
    wait (beats_taken > 0);
    start_cycle = first_take_at;
    while (expect_q.size() > 0 || beat_q.size() > 0 || holding) begin
      @(posedge clk);
    end
    stop_cycle = last_result_at;
    rate = real'(stop_cycle - start_cycle) / real'(measured);
    $display("FIGURE cycles_per_fingerprint %0.2f", rate);
    $display("FIGURE occupancy_entries %0d", held.size());
    drain();

    // Power window: 256-byte chunks
    apb_write(REG_CHUNK_MASK, 32'h0);
    add_range(28'h080_0000, 2000);
    @(posedge clk);
    $display("FIGURE power_start_ns %0d", $time);
    send_case(CASE_POWER);
    send_case(CASE_POWER);
    drain();
    $display("FIGURE power_end_ns %0d", $time);
    check_counters("workload end");
  endtask

  // ----------------------------------------------------------
  // Test: reset across a register access
  // ----------------------------------------------------------

  // rst_n at its minimum length falls in each of the last clk cycles of a
  // write, counted back from where an undisturbed write of the same
  // register completes. A write refused with an error leaves the reset
  // value, and one completed without an error is in effect after the sweep.
  // For ID_COUNT that means the range is queued with the base written
  // before it, so ID_BASE itself is not judged.
  task automatic write_across_reset(input logic [11:0] addr, input string name);
    logic [31:0] rdata;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] next;
    logic [31:0] expected;
    logic [27:0] base;
    bit          error;
    bit          done;
    int          length;
    int          refused;
    int          carried;
    int          early;
    int          misses;
    realtime     reset_time;
    string       problem;

    refused = 0;
    carried = 0;
    early   = 0;
    misses  = 0;
    for (int offset = 1; offset <= WRITE_TAIL; offset++) begin
      base = 28'h0A0_0000 + 28'(offset << 8);
      case (addr)
        REG_CHUNK_MASK: written = 32'h0137_0000 + offset;
        REG_ID_BASE:    written = 32'h0C40_0000 + (offset << 4);
        default:        written = 32'h0000_0040 + offset;
      endcase
      if (addr == REG_ID_COUNT) begin
        apb_write(REG_ID_BASE, {4'd0, base});
      end

      // Reference write, then the same access with rst_n in its tail
      apb_write(addr, written ^ 32'h0000_0003);
      length = int'(apb_done_at - apb_setup_at);
      if (length <= WRITE_TAIL + 2) begin
        fail($sformatf("%s write completed %0d clk cycles after its setup phase", name, length));
        break;
      end
      fork
        apb_access(1'b1, addr, written, rdata, error, done);
        begin
          wait_apb_setup();
          repeat (length - offset - 1) @(posedge clk);
          main_reset_start(0.3);
          reset_time = $realtime;
          repeat (RST_CYCLES - 1) @(posedge clk);
          main_reset_end(0.3);
        end
      join
      problem = "";
      if (!done) begin
        problem = "hung";
      end else begin
        wait_ready();
        apb_read(addr, value);
        apb_read(REG_ID_NEXT, next);
        expected = addr == REG_CHUNK_MASK ? DEFAULT_MASK : 32'd0;
        if (error) begin
          if (value !== expected) begin
            problem = $sformatf("refused, then reads %h after the sweep, expected the reset value %h",
                                value, expected);
          end
        end else if (apb_done_time <= reset_time) begin
          // Completed before rst_n fell: cleared, or written again where the
          // reset came within two clk cycles of the completion
          if (value !== expected &&
              !(value === written && reset_time - apb_done_time < REPLAY_EDGES * clk_period)) begin
            problem = $sformatf("completed before rst_n, then reads %h after the sweep", value);
          end
        end else if (value !== written) begin
          problem = $sformatf("completed without error, then reads %h after the sweep", value);
        end else if (addr == REG_ID_COUNT && next !== {4'd0, base}) begin
          problem = $sformatf("range queued, but ID_NEXT reads %h, expected %h", next, base);
        end
      end
      if (problem != "") begin
        if (misses < SHOWN_MISSES) begin
          fail($sformatf("%s write %h, rst_n %0d clk cycles before completion: %s", name, written,
                         offset, problem));
        end
        misses++;
      end
      if (!done) begin
        wait_ready();
      end
      refused += int'(done && error);
      early   += int'(done && !error && apb_done_time <= reset_time);
      carried += int'(done && !error && apb_done_time > reset_time && problem == "");
    end
    $display("rst_n in the last %0d clk cycles of a %s write: %0d refused, %0d in effect, %0d completed before rst_n, %0d misses",
             WRITE_TAIL, name, refused, carried, early, misses);
  endtask

  // A short rst_n falls in steps of 125 ps across a CHUNK_MASK read, at 8
  // and 9 clk cycles long. The read completes with an error, or returns
  // the written value or the value after the reset.
  task automatic read_across_short_reset();
    logic [31:0] rdata;
    logic [31:0] written;
    bit          error;
    bit          done;
    realtime     delay;
    int          refused;
    int          kept;
    int          cleared;
    int          misses;

    refused = 0;
    kept    = 0;
    cleared = 0;
    misses  = 0;
    written = 32'h1234_5678;
    for (int length = RST_CYCLES; length <= RST_CYCLES + 1; length++) begin
      for (int step = 0; step <= 48; step++) begin
        delay = 36.0 + 0.125 * step;
        apb_write(REG_CHUNK_MASK, written);
        fork
          apb_access(1'b0, REG_CHUNK_MASK, '0, rdata, error, done);
          begin
            wait_apb_setup();
            #(delay);
            rst_n = 1'b0;
            #(length * clk_period);
            rst_n = 1'b1;
          end
        join
        if (!done) begin
          if (misses < SHOWN_MISSES) begin
            fail($sformatf("mask read hung, rst_n %0.3f ns after setup for %0d cycles", delay,
                           length));
          end
          misses++;
        end else if (error) begin
          refused++;
        end else if (rdata == written) begin
          kept++;
        end else if (rdata == DEFAULT_MASK) begin
          cleared++;
        end else begin
          if (misses < SHOWN_MISSES) begin
            fail($sformatf("mask read %h without error, rst_n %0.3f ns after setup for %0d cycles",
                           rdata, delay, length));
          end
          misses++;
        end
        wait_ready();
      end
    end
    $display("mask reads across a short rst_n: %0d refused, %0d before the reset, %0d after it, %0d misses",
             refused, kept, cleared, misses);
  endtask

  task automatic test_reset_access();
    reset_both();
    edge_checks = 1'b1;
    write_across_reset(REG_CHUNK_MASK, "CHUNK_MASK");
    write_across_reset(REG_ID_BASE, "ID_BASE");
    write_across_reset(REG_ID_COUNT, "ID_COUNT");
    read_across_short_reset();
  endtask

  // ----------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------

  initial begin
    int seed;
    $readmemh("tests/cases/stream_beats.hex", beat_mem);
    $readmemh("tests/cases/stream_chunks.hex", chunk_mem);
    $readmemh("tests/cases/stream_cases.hex", case_mem);
    if ($isunknown(case_mem[CASE_MASK_OTHER]) || $isunknown(chunk_mem[0])) begin
      fail("vectors in tests/cases could not be read");
      finish_bench();
    end

    $timeformat(-9, 3, " ns", 12);
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      seed_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);

    // The design's assertions start once the main reset has passed every
    // register stage. From a random start the synchronized resets that
    // disable them are random for the first cycles.
    $assertoff(0, dut);
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        $asserton(0, dut);
        arm_macro_clocks();
      end
    join_none

    // Both resets from time zero; results are judged once rst_n has acted
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        checks_on = 1'b1;
      end
    join_none

    case (test_name)
      "stream": begin
        cycle_limit = 300000;
        test_stream();
      end
      "review": begin
        cycle_limit = 300000;
        test_review();
      end
      "chains": begin
        test_chains();
      end
      "records": begin
        test_records();
      end
      "ordering": begin
        test_ordering();
      end
      "apb": begin
        test_apb();
      end
      "resets": begin
        test_resets();
      end
      "crossing": begin
        cycle_limit = 600000;
        test_crossing();
      end
      "random_start": begin
        test_random_start();
      end
      "random": begin
        test_random();
      end
      "reset_access": begin
        test_reset_access();
      end
      "mask_read": begin
        reset_both();
        mask_read_across_reset();
      end
      "workload": begin
        cycle_limit = 2000000;
        test_workload();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
