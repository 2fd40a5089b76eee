// Crossings between the register file (pclk) and the processing side (clk).
// Configuration goes through a holding copy that follows the registers while
// no request is open, and a four-phase request that the clk side answers only
// at a frame start, by loading its shadow. Events come back through one
// four-phase handshake each, and the frame report through a hold that only the
// opening of a FRAME_DONE handshake loads. Synchronizers and handshake state
// that must survive the other domain's reset are not reset by their own
// domain's reset.
module rsp_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [6:0]  cfg_range_halve,
  input  logic [5:0]  cfg_doppler_halve,
  input  logic [3:0]  cfg_rank,
  input  logic [7:0]  cfg_scale,
  input  logic [19:0] cfg_floor,
  input  logic        commit,
  output logic        commit_pending,
  output logic [4:0]  event_arrived,

  input  logic        frame_start,
  output logic [6:0]  range_halve,
  output logic [5:0]  doppler_halve,
  output logic [3:0]  cfar_rank,
  output logic [7:0]  cfar_scale,
  output logic [19:0] cfar_floor,
  input  logic        event_frame_done,
  input  logic        event_marker_error,
  input  logic        event_list_overflow,
  input  logic        event_truncated,
  input  logic [88:0] report,
  output logic [88:0] report_hold
);

  localparam int EVENTS = 5;
  localparam int CONFIG_BITS = 45;

  // Configuration request, pclk side
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    CLOSE
  } request_t;

  request_t                 request_state;
  logic                     config_request;
  logic                     config_ack;
  logic                     config_ack_pclk;
  logic                     hold_follow;
  logic [CONFIG_BITS-1:0]   hold;

  // The acknowledge synchronizer is not reset: after presetn it must still
  // show an acknowledge that the clk side has not yet withdrawn, so that a
  // new commit is not taken as answered.
  rsp_sync u_config_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (config_ack_pclk)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_state <= IDLE;
      config_request <= 1'b0;
    end else begin
      case (request_state)
        IDLE: begin
          if (commit & config_ack_pclk) begin
            request_state <= WAIT;
          end else if (commit) begin
            request_state <= REQUEST;
            config_request <= 1'b1;
          end
        end
        WAIT: begin
          if (~config_ack_pclk) begin
            request_state <= REQUEST;
            config_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (config_ack_pclk) begin
            request_state <= CLOSE;
            config_request <= 1'b0;
          end
        end
        CLOSE: begin
          if (~config_ack_pclk) begin
            request_state <= IDLE;
          end
        end
        default: begin
          request_state <= IDLE;
          config_request <= 1'b0;
        end
      endcase
    end
  end

  assign commit_pending = request_state != IDLE;

  // Holding copy, not reset, so that a presetn during a request cannot change
  // what the clk side may be loading.
  assign hold_follow = presetn & ~config_request & ~config_ack_pclk;

  always_ff @(posedge pclk) begin
    if (hold_follow) begin
      hold <= {cfg_floor, cfg_scale, cfg_rank, cfg_doppler_halve, cfg_range_halve};
    end
  end

  // Configuration shadow, clk side
  logic config_request_clk;
  logic load;
  logic config_loaded;

  rsp_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_clk)
  );

  assign load = frame_start & config_request_clk & ~config_ack;

  hold_stable : assert property (@(posedge clk) disable iff (!rst_n)
    (config_request_clk && !config_ack) |-> $stable(hold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_loaded <= 1'b0;
      range_halve <= 7'h7f;
      doppler_halve <= 6'h3f;
      cfar_rank <= 4'hb;
      cfar_scale <= 8'h10;
      cfar_floor <= 20'h00100;
    end else begin
      config_loaded <= load;
      if (load) begin
        config_ack <= 1'b1;
        {cfar_floor, cfar_scale, cfar_rank, doppler_halve, range_halve} <= hold;
      end else if (~config_request_clk) begin
        config_ack <= 1'b0;
      end
    end
  end

  // Event handshakes, clk side. An event while its handshake is open is kept
  // and sent with a new handshake once the open one has closed. It must not
  // merge into the open one, because the pclk side may already have taken it.
  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_request;
  logic [EVENTS-1:0] event_waiting;
  logic [EVENTS-1:0] event_launch;
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] event_ack_clk;
  logic [EVENTS-1:0] event_request_pclk;
  logic [3:0]        settle_count;
  logic              events_settled;

  assign event_in = {config_loaded, event_truncated, event_list_overflow, event_marker_error, event_frame_done};

  // After rst_n, new requests wait 15 cycles. A request that rst_n cut off may
  // still be answered by the pclk side within that time, and that answer must
  // not be taken for the answer to a new request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (~events_settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign events_settled = &settle_count;

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    rsp_sync u_ack_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (event_ack[index]),
      .q     (event_ack_clk[index])
    );

    assign event_launch[index] = events_settled & ~event_request[index] & ~event_ack_clk[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_request[index] <= 1'b0;
        event_waiting[index] <= 1'b0;
      end else if (event_launch[index]) begin
        event_request[index] <= event_in[index] | event_waiting[index];
        event_waiting[index] <= 1'b0;
      end else begin
        if (event_request[index] & event_ack_clk[index]) begin
          event_request[index] <= 1'b0;
        end
        if (event_in[index]) begin
          event_waiting[index] <= 1'b1;
        end
      end
    end

    // Event handshakes, pclk side. Neither the synchronizer nor the
    // acknowledge is reset by presetn. The acknowledge holds through the
    // reset, so an event already taken is not taken again and one still in
    // flight arrives after the release.
    rsp_sync u_request_sync (
      .clk   (pclk),
      .rst_n (1'b1),
      .d     (event_request[index]),
      .q     (event_request_pclk[index])
    );

    always_ff @(posedge pclk) begin
      if (presetn) begin
        event_ack[index] <= event_request_pclk[index];
      end
    end

    assign event_arrived[index] = presetn & event_request_pclk[index] & ~event_ack[index];
  end

  // Frame report hold, loaded from the snapshot when a FRAME_DONE handshake
  // opens and stable until it has closed, so the register file can copy it
  // without synchronizers. Reports that end meanwhile wait in the snapshot,
  // where the newest replaces the others. The hold has no reset, so that
  // rst_n cannot change it during a copy.
  logic report_load;

  assign report_load = event_launch[0] & (event_in[0] | event_waiting[0]);

  always_ff @(posedge clk) begin
    if (report_load) begin
      report_hold <= report;
    end
  end

  report_hold_stable : assert property (@(posedge clk) disable iff (!rst_n)
    event_request[0] |=> $stable(report_hold));

endmodule
