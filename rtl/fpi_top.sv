// ------------------------------------------------------------
// fpi_top.sv
// Fingerprint index top with eight slices
// ------------------------------------------------------------

module fpi_top
  import fpi_pkg::*;
  import fpi_front_pkg::CHUNK_BEAT_BITS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Stream in
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Results
  output logic [95:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ----------------------------------------------------------
  // Local sizes
  // ----------------------------------------------------------

  // Three reset stages to the banks (top, slice input, bank), the
  // 256-row sweep and a margin of five cycles
  localparam int READY_CYCLES = 264;
  localparam int READY_BITS   = 9;

  // ----------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------

  logic                             clk_rst_n;
  logic                             apb_rst_n;
  logic                             apb_clk_rst_n;
  logic [SLICES-1:0]                slice_rst_n;
  logic [READY_BITS-1:0]            ready_count;
  logic                             index_ready;

  // Stream
  logic                             chunk_valid;
  logic                             chunk_ready;
  logic [CHUNK_BEAT_BITS-1:0]       chunk_data;
  logic                             stream_ready;

  // Lookups
  logic                             lu_valid;
  logic                             lu_ready;
  logic                             lu_source;
  logic [12:0]                      lu_bucket;
  logic [TAG_BITS-1:0]              lu_tag;
  logic [ID_BITS-1:0]               lu_chunk_id;
  logic [LEN_BITS-1:0]              lu_length;

  // Configuration and chunk IDs
  logic [31:0]                      cfg_chunk_mask;
  logic                             id_push_valid;
  logic [ID_BITS-1:0]               id_push_base;
  logic [ID_BITS-1:0]               id_push_count;
  logic                             id_queue_full;
  logic [31:0]                      id_left;
  logic [ID_BITS-1:0]               id_next;
  logic                             id_empty;

  // Crossbar links
  logic                             issue_valid;
  logic                             issue_ready;
  logic [MSG_BITS-1:0]              issue_data;
  logic                             issue_dual;
  logic [12:0]                      issue_bucket2;
  logic [SLICES-1:0]                req_valid;
  logic [SLICES-1:0][MSG_BITS-1:0]  req_data;
  logic [SLICES-1:0]                kick_valid;
  logic [SLICES-1:0]                kick_ready;
  logic [SLICES-1:0][MSG_BITS-1:0]  kick_data;
  logic [SLICES-1:0]                rsp_valid;
  logic [SLICES-1:0][MSG_BITS-1:0]  rsp_data;

  // Status and events
  logic [4:0]                       stat_window;
  logic [3:0]                       stat_chains;
  logic                             ev_chunk;
  logic                             ev_record;
  logic                             ev_dup;
  logic                             ev_new;
  logic [2:0]                       ev_kicks;
  logic                             ev_evict;
  logic                             ev_dropped;
  logic                             ev_aborted;

  // ----------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------

  fpi_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  fpi_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // presetn on clk, for the clk half of the register handshake
  fpi_reset_sync u_apb_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_clk_rst_n)
  );

  // ----------------------------------------------------------
  // Slice reset stage
  // ----------------------------------------------------------

  // One register per slice carries the reset across the die, because the
  // path to the far slices is longer than a cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      if (!clk_rst_n) begin
        slice_rst_n[s] <= 1'b0;
      end else begin
        slice_rst_n[s] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------
  // Index ready
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      ready_count <= '0;
      index_ready <= 1'b0;
    end else if (!index_ready) begin
      ready_count <= ready_count + 1'b1;
      index_ready <= (ready_count == READY_BITS'(READY_CYCLES - 1));
    end
  end

  // ----------------------------------------------------------
  // Stream front end
  // ----------------------------------------------------------

  fpi_chunker u_chunker (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .index_ready    (index_ready),
    .cfg_chunk_mask (cfg_chunk_mask),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (stream_ready),
    .out_valid      (chunk_valid),
    .out_ready      (chunk_ready),
    .out_data       (chunk_data),
    .ev_dropped     (ev_dropped),
    .ev_aborted     (ev_aborted)
  );

  // The synchronized reset drops ready one edge before the chunker's
  // flops are cleared, so no beat is taken while they are.
  assign s_axis_tready = stream_ready && clk_rst_n;

  fpi_fingerprinter u_fingerprinter (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .in_valid      (chunk_valid),
    .in_ready      (chunk_ready),
    .in_data       (chunk_data),
    .id_push_valid (id_push_valid),
    .id_push_base  (id_push_base),
    .id_push_count (id_push_count),
    .id_queue_full (id_queue_full),
    .id_left       (id_left),
    .id_next       (id_next),
    .id_empty      (id_empty),
    .lu_valid      (lu_valid),
    .lu_ready      (lu_ready),
    .lu_source     (lu_source),
    .lu_bucket     (lu_bucket),
    .lu_tag        (lu_tag),
    .lu_chunk_id   (lu_chunk_id),
    .lu_length     (lu_length),
    .ev_chunk      (ev_chunk),
    .ev_record     (ev_record)
  );

  // ----------------------------------------------------------
  // Resolver and crossbar
  // ----------------------------------------------------------

  fpi_resolver u_resolver (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .index_ready   (index_ready),
    .lu_valid      (lu_valid),
    .lu_ready      (lu_ready),
    .lu_source     (lu_source),
    .lu_bucket     (lu_bucket),
    .lu_tag        (lu_tag),
    .lu_chunk_id   (lu_chunk_id),
    .lu_length     (lu_length),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_data    (issue_data),
    .issue_dual    (issue_dual),
    .issue_bucket2 (issue_bucket2),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .stat_window   (stat_window),
    .stat_chains   (stat_chains),
    .ev_dup        (ev_dup),
    .ev_new        (ev_new),
    .ev_evict      (ev_evict)
  );

  fpi_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue_data    (issue_data),
    .issue_dual    (issue_dual),
    .issue_bucket2 (issue_bucket2),
    .kick_valid    (kick_valid),
    .kick_ready    (kick_ready),
    .kick_data     (kick_data),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .ev_kicks      (ev_kicks)
  );

  // ----------------------------------------------------------
  // Registers
  // ----------------------------------------------------------

  fpi_apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .handshake_rst_n (apb_clk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_chunk_mask (cfg_chunk_mask),
    .id_push_valid  (id_push_valid),
    .id_push_base   (id_push_base),
    .id_push_count  (id_push_count),
    .id_queue_full  (id_queue_full),
    .id_left        (id_left),
    .id_next        (id_next),
    .id_empty       (id_empty),
    .stat_ready     (index_ready),
    .stat_window    (stat_window),
    .stat_chains    (stat_chains),
    .ev_chunk       (ev_chunk),
    .ev_record      (ev_record),
    .ev_dup         (ev_dup),
    .ev_new         (ev_new),
    .ev_kicks       (ev_kicks),
    .ev_evict       (ev_evict),
    .ev_dropped     (ev_dropped),
    .ev_aborted     (ev_aborted)
  );

  // ----------------------------------------------------------
  // Slices
  // ----------------------------------------------------------

  fpi_slice u_slice_0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .slice_id   (3'd0),
    .req_valid  (req_valid[0]),
    .req_data   (req_data[0]),
    .kick_valid (kick_valid[0]),
    .kick_data  (kick_data[0]),
    .kick_ready (kick_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   ()
  );

  fpi_slice u_slice_1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .slice_id   (3'd1),
    .req_valid  (req_valid[1]),
    .req_data   (req_data[1]),
    .kick_valid (kick_valid[1]),
    .kick_data  (kick_data[1]),
    .kick_ready (kick_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   ()
  );

  fpi_slice u_slice_2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .slice_id   (3'd2),
    .req_valid  (req_valid[2]),
    .req_data   (req_data[2]),
    .kick_valid (kick_valid[2]),
    .kick_data  (kick_data[2]),
    .kick_ready (kick_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   ()
  );

  fpi_slice u_slice_3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .slice_id   (3'd3),
    .req_valid  (req_valid[3]),
    .req_data   (req_data[3]),
    .kick_valid (kick_valid[3]),
    .kick_data  (kick_data[3]),
    .kick_ready (kick_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   ()
  );

  fpi_slice u_slice_4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .slice_id   (3'd4),
    .req_valid  (req_valid[4]),
    .req_data   (req_data[4]),
    .kick_valid (kick_valid[4]),
    .kick_data  (kick_data[4]),
    .kick_ready (kick_ready[4]),
    .rsp_valid  (rsp_valid[4]),
    .rsp_data   (rsp_data[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   ()
  );

  fpi_slice u_slice_5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .slice_id   (3'd5),
    .req_valid  (req_valid[5]),
    .req_data   (req_data[5]),
    .kick_valid (kick_valid[5]),
    .kick_data  (kick_data[5]),
    .kick_ready (kick_ready[5]),
    .rsp_valid  (rsp_valid[5]),
    .rsp_data   (rsp_data[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   ()
  );

  fpi_slice u_slice_6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .slice_id   (3'd6),
    .req_valid  (req_valid[6]),
    .req_data   (req_data[6]),
    .kick_valid (kick_valid[6]),
    .kick_data  (kick_data[6]),
    .kick_ready (kick_ready[6]),
    .rsp_valid  (rsp_valid[6]),
    .rsp_data   (rsp_data[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   ()
  );

  fpi_slice u_slice_7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .slice_id   (3'd7),
    .req_valid  (req_valid[7]),
    .req_data   (req_data[7]),
    .kick_valid (kick_valid[7]),
    .kick_data  (kick_data[7]),
    .kick_ready (kick_ready[7]),
    .rsp_valid  (rsp_valid[7]),
    .rsp_data   (rsp_data[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   ()
  );

  // ----------------------------------------------------------
  // Scan outputs
  // ----------------------------------------------------------

  // Tied low until the chains are stitched through the top segments
  assign scan_out = '0;

endmodule
