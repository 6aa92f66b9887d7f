// ------------------------------------------------------------
// fpi_apb_regs.sv
// APB registers, configuration and event counters
// ------------------------------------------------------------

module fpi_apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [31:0] cfg_chunk_mask,
  output logic        id_push_valid,
  output logic [27:0] id_push_base,
  output logic [27:0] id_push_count,
  input  logic        id_queue_full,
  input  logic [31:0] id_left,
  input  logic [27:0] id_next,
  input  logic        id_empty,
  input  logic        stat_ready,
  input  logic [4:0]  stat_window,
  input  logic [3:0]  stat_chains,
  input  logic        ev_chunk,
  input  logic        ev_record,
  input  logic        ev_dup,
  input  logic        ev_new,
  input  logic [2:0]  ev_kicks,
  input  logic        ev_evict,
  input  logic        ev_dropped,
  input  logic        ev_aborted
);

  // ----------------------------------------------------------
  // Register map
  // ----------------------------------------------------------

  localparam logic [31:0] VERSION_VALUE = 32'h4650_0100;
  localparam logic [31:0] MASK_RESET    = 32'hFFE0_0000;

  localparam logic [3:0] REG_VERSION     = 4'h0;
  localparam logic [3:0] REG_STATUS      = 4'h1;
  localparam logic [3:0] REG_CHUNK_MASK  = 4'h2;
  localparam logic [3:0] REG_ID_BASE     = 4'h4;
  localparam logic [3:0] REG_ID_COUNT    = 4'h5;
  localparam logic [3:0] REG_ID_NEXT     = 4'h6;
  localparam logic [3:0] REG_CNT_CHUNKS  = 4'h8;
  localparam logic [3:0] REG_CNT_RECORDS = 4'h9;
  localparam logic [3:0] REG_CNT_DUPS    = 4'hA;
  localparam logic [3:0] REG_CNT_NEW     = 4'hB;
  localparam logic [3:0] REG_CNT_KICKS   = 4'hC;
  localparam logic [3:0] REG_CNT_EVICT   = 4'hD;
  localparam logic [3:0] REG_CNT_DROPPED = 4'hE;
  localparam logic [3:0] REG_CNT_ABORTED = 4'hF;

  // ----------------------------------------------------------
  // APB side decode
  // ----------------------------------------------------------

  logic [3:0] apb_index;
  logic       pready_reg;
  logic       apb_mapped;
  logic       apb_writable;
  logic       apb_access;

  assign apb_index  = apb_paddr[5:2];
  assign apb_access = apb_psel & apb_penable & !pready_reg;

  always_comb begin
    apb_mapped = (apb_paddr[11:6] == '0) & (apb_paddr[1:0] == '0);
    if ((apb_index == 4'h3) | (apb_index == 4'h7)) begin
      apb_mapped = 1'b0;
    end
    apb_writable = (apb_index == REG_CHUNK_MASK) | (apb_index == REG_ID_BASE) | (apb_index == REG_ID_COUNT);
  end

  // ----------------------------------------------------------
  // APB side handshake
  // ----------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_data;
  logic        busy;
  logic        ready_pclk;
  logic        ack_pclk;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  fpi_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (stat_ready),
    .q     (ready_pclk)
  );

  fpi_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (ack_pclk)
  );

  // The synchronized reset gates pready, so no transfer completes once
  // the logic behind the port is in reset
  assign apb_pready = pready_reg & prst_n;

  // A request opens only after the previous acknowledge has fallen and
  // completes on the clk side's response alone. It is held up to the edge
  // that completes the transfer, so that the clk side sees a rst_n that
  // meets the access while the handshake is still open.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data  <= '0;
      busy          <= 1'b0;
      pready_reg    <= 1'b0;
      apb_pslverr   <= 1'b0;
      apb_prdata    <= '0;
    end else begin
      pready_reg  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      if (pready_reg) begin
        request <= 1'b0;
      end
      if (busy) begin
        if (ack_pclk) begin
          pready_reg  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= response_data;
          busy        <= 1'b0;
        end
      end else if (apb_access) begin
        if (apb_index == REG_VERSION & apb_mapped) begin
          pready_reg  <= 1'b1;
          apb_pslverr <= apb_pwrite;
          apb_prdata  <= apb_pwrite ? 32'd0 : VERSION_VALUE;
        end else if (!apb_mapped | (apb_pwrite & !apb_writable) | !ready_pclk) begin
          pready_reg  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!ack_pclk) begin
          request       <= 1'b1;
          request_write <= apb_pwrite;
          request_index <= apb_index;
          request_data  <= apb_pwdata;
          busy          <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Main clock side
  // ----------------------------------------------------------

  logic        request_clk;
  logic        serve;
  logic        serve_ok;
  logic        serve_write;
  logic        write_open;
  logic        replay;
  logic        replay_apply;
  logic [3:0]  replay_index;
  logic [31:0] replay_data;
  logic [27:0] replay_base;
  logic        write_now;
  logic [3:0]  write_index;
  logic [31:0] write_data;
  logic [27:0] write_base;
  logic [31:0] read_value;
  logic        write_error;

  logic [31:0] count_chunks;
  logic [31:0] count_records;
  logic [31:0] count_dups;
  logic [31:0] count_new;
  logic [31:0] count_kicks;
  logic [31:0] count_evict;
  logic [31:0] count_dropped;
  logic [31:0] count_aborted;

  // The clk half of the handshake is reset by presetn alone. Cleared by
  // rst_n, it would serve a request that it had already answered while the
  // pclk side still takes the first response.
  fpi_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_clk)
  );

  // The request fields have been stable for two edges when request_clk rises
  assign serve       = request_clk & !acknowledge;
  assign serve_ok    = rst_n & stat_ready & !replay & !write_error;
  assign serve_write = serve & serve_ok & request_write;

  always_comb begin
    case (request_index)
      REG_STATUS:      read_value = {12'd0, stat_chains, 3'd0, stat_window, 6'd0, id_empty, stat_ready};
      REG_CHUNK_MASK:  read_value = cfg_chunk_mask;
      REG_ID_BASE:     read_value = {4'd0, id_push_base};
      REG_ID_COUNT:    read_value = id_left;
      REG_ID_NEXT:     read_value = {4'd0, id_next};
      REG_CNT_CHUNKS:  read_value = count_chunks;
      REG_CNT_RECORDS: read_value = count_records;
      REG_CNT_DUPS:    read_value = count_dups;
      REG_CNT_NEW:     read_value = count_new;
      REG_CNT_KICKS:   read_value = count_kicks;
      REG_CNT_EVICT:   read_value = count_evict;
      REG_CNT_DROPPED: read_value = count_dropped;
      REG_CNT_ABORTED: read_value = count_aborted;
      default:         read_value = '0;
    endcase
  end

  assign write_error = request_write & (request_index == REG_ID_COUNT) & id_queue_full;

  // Handshake and replay
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
      write_open  <= 1'b0;
      replay      <= 1'b0;
    end else begin
      if (serve) begin
        acknowledge <= 1'b1;
        write_open  <= serve_write;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
        write_open  <= 1'b0;
      end
      if (!rst_n & write_open) begin
        replay <= 1'b1;
      end else if (replay_apply) begin
        replay <= 1'b0;
      end
    end
  end

  // A write that rst_n meets before its handshake closes has been cleared
  // with the configuration, so it is kept here and written again after the
  // sweep. An ID_COUNT write keeps the base of its range.
  always_ff @(posedge clk) begin
    if (serve_write) begin
      replay_index <= request_index;
      replay_data  <= request_data;
      replay_base  <= id_push_base;
    end
  end

  assign replay_apply = replay & rst_n & stat_ready;
  assign write_now    = serve_write | replay_apply;
  assign write_index  = replay ? replay_index : request_index;
  assign write_data   = replay ? replay_data : request_data;
  assign write_base   = replay ? replay_base : id_push_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_chunk_mask <= MASK_RESET;
      id_push_base   <= '0;
      id_push_count  <= '0;
      id_push_valid  <= 1'b0;
    end else begin
      id_push_valid <= 1'b0;
      if (write_now) begin
        case (write_index)
          REG_CHUNK_MASK: cfg_chunk_mask <= write_data;
          REG_ID_BASE:    id_push_base   <= write_data[27:0];
          REG_ID_COUNT: begin
            id_push_base  <= write_base;
            id_push_count <= write_data[27:0];
            id_push_valid <= write_data[27:0] != '0;
          end
          default: ;
        endcase
      end
    end
  end

  // The response is written only where the acknowledge rises, and the
  // acknowledge falls only after the request has, so the pclk side never
  // sees it change
  always_ff @(posedge clk) begin
    if (serve) begin
      response_data  <= (request_write | !serve_ok) ? 32'd0 : read_value;
      response_error <= !serve_ok;
    end
  end

  // ----------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------

  logic       event_chunk;
  logic       event_record;
  logic       event_dup;
  logic       event_new;
  logic [2:0] event_kicks;
  logic       event_evict;
  logic       event_dropped;
  logic       event_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_chunk   <= 1'b0;
      event_record  <= 1'b0;
      event_dup     <= 1'b0;
      event_new     <= 1'b0;
      event_kicks   <= '0;
      event_evict   <= 1'b0;
      event_dropped <= 1'b0;
      event_aborted <= 1'b0;
      count_chunks  <= '0;
      count_records <= '0;
      count_dups    <= '0;
      count_new     <= '0;
      count_kicks   <= '0;
      count_evict   <= '0;
      count_dropped <= '0;
      count_aborted <= '0;
    end else begin
      event_chunk   <= ev_chunk;
      event_record  <= ev_record;
      event_dup     <= ev_dup;
      event_new     <= ev_new;
      event_kicks   <= ev_kicks;
      event_evict   <= ev_evict;
      event_dropped <= ev_dropped;
      event_aborted <= ev_aborted;
      count_chunks  <= count_chunks + 32'(event_chunk);
      count_records <= count_records + 32'(event_record);
      count_dups    <= count_dups + 32'(event_dup);
      count_new     <= count_new + 32'(event_new);
      count_kicks   <= count_kicks + 32'(event_kicks);
      count_evict   <= count_evict + 32'(event_evict);
      count_dropped <= count_dropped + 32'(event_dropped);
      count_aborted <= count_aborted + 32'(event_aborted);
    end
  end

  // ----------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------

  // The pclk side may take the response at any edge while the synchronized
  // acknowledge is high
  response_held : assert property (@(posedge pclk) disable iff (prst_n !== 1'b1)
    ack_pclk && $past(ack_pclk) |-> $stable(response_data) && $stable(response_error));

endmodule
