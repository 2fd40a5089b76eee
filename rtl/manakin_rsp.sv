// Manakin-RSP radar cube processor, top level
module manakin_rsp #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        irq,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_sync_n;
  logic presetn_sync_n;

  rsp_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  rsp_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (presetn_sync_n)
  );

  // Input stream
  logic        seq_allow;
  logic        in_valid;
  logic [10:0] in_index;
  logic [31:0] in_data0;
  logic [31:0] in_data1;
  logic        in_ready;
  logic        seq_start;
  logic        seq_start_fine;
  logic        ramp_written;
  logic [5:0]  ramp_number;
  logic        seq_written;
  logic        last_beat;
  logic        ramp_last_beat;
  logic        marker_error;

  rsp_input u_input (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .seq_allow      (seq_allow),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_data0       (in_data0),
    .in_data1       (in_data1),
    .in_ready       (in_ready),
    .seq_start      (seq_start),
    .seq_fine       (seq_start_fine),
    .ramp_written   (ramp_written),
    .ramp_number    (ramp_number),
    .seq_written    (seq_written),
    .last_beat      (last_beat),
    .ramp_last_beat (ramp_last_beat),
    .marker_error   (marker_error)
  );

  // Sequencer
  logic        fine;
  logic        range_start;
  logic [5:0]  range_ramp;
  logic        doppler_start;
  logic        agu_done;
  logic        agu_busy;
  logic        cfar_start;
  logic        cfar_phase;
  logic        cfar_done;
  logic        abort;
  logic        frame_start;
  logic [7:0]  frame_number;
  logic        pair_done;
  logic [7:0]  pair_frame;
  logic        pair_truncated;
  logic [11:0] pair_coarse_count;
  logic [11:0] pair_fine_count;
  logic [11:0] pair_paired_count;
  logic [11:0] pair_marker_errors;
  logic [15:0] pair_sequence_cycles;
  logic [15:0] pair_ramp_cycles;
  logic        frame_close;
  logic [11:0] frame_marker_errors;
  logic [15:0] frame_sequence_cycles;
  logic [15:0] frame_ramp_cycles;
  logic        list_overflow;
  logic        event_frame_done;
  logic        event_marker_error;
  logic        event_list_overflow;
  logic        event_truncated;
  logic [11:0] report_coarse_count;
  logic [11:0] report_fine_count;
  logic [11:0] report_paired_count;
  logic [11:0] report_marker_errors;
  logic [15:0] report_sequence_cycles;
  logic [15:0] report_ramp_cycles;
  logic [7:0]  report_frame_number;
  logic        report_truncated;

  rsp_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .seq_start              (seq_start),
    .seq_start_fine         (seq_start_fine),
    .ramp_written           (ramp_written),
    .ramp_number            (ramp_number),
    .seq_written            (seq_written),
    .last_beat              (last_beat),
    .ramp_last_beat         (ramp_last_beat),
    .marker_error           (marker_error),
    .seq_allow              (seq_allow),
    .fine                   (fine),
    .range_start            (range_start),
    .range_ramp             (range_ramp),
    .doppler_start          (doppler_start),
    .agu_done               (agu_done),
    .cfar_start             (cfar_start),
    .cfar_phase             (cfar_phase),
    .cfar_done              (cfar_done),
    .abort                  (abort),
    .frame_start            (frame_start),
    .frame_number           (frame_number),
    .frame_close            (frame_close),
    .frame_marker_errors    (frame_marker_errors),
    .frame_sequence_cycles  (frame_sequence_cycles),
    .frame_ramp_cycles      (frame_ramp_cycles),
    .pair_done              (pair_done),
    .pair_frame             (pair_frame),
    .pair_truncated         (pair_truncated),
    .pair_coarse_count      (pair_coarse_count),
    .pair_fine_count        (pair_fine_count),
    .pair_paired_count      (pair_paired_count),
    .pair_marker_errors     (pair_marker_errors),
    .pair_sequence_cycles   (pair_sequence_cycles),
    .pair_ramp_cycles       (pair_ramp_cycles),
    .list_overflow          (list_overflow),
    .event_frame_done       (event_frame_done),
    .event_marker_error     (event_marker_error),
    .event_list_overflow    (event_list_overflow),
    .event_truncated        (event_truncated),
    .report_coarse_count    (report_coarse_count),
    .report_fine_count      (report_fine_count),
    .report_paired_count    (report_paired_count),
    .report_marker_errors   (report_marker_errors),
    .report_sequence_cycles (report_sequence_cycles),
    .report_ramp_cycles     (report_ramp_cycles),
    .report_frame_number    (report_frame_number),
    .report_truncated       (report_truncated)
  );

  // Configuration shadow, clk side
  logic [6:0]  range_halve;
  logic [5:0]  doppler_halve;
  logic [3:0]  cfar_rank;
  logic [7:0]  cfar_scale;
  logic [19:0] cfar_floor;

  // Address generator
  logic [3:0]       agu_rd_valid;
  logic [3:0]       agu_rd_channel;
  logic [3:0][10:0] agu_rd_index;
  logic [3:0]       wr_valid;
  logic [3:0]       wr_channel;
  logic [3:0][10:0] wr_index;
  logic [3:0][31:0] wr_data;
  logic             lane_valid;
  logic [15:0]      lane_coef_re;
  logic [15:0]      lane_coef_im;
  logic             lane_window_mode;
  logic             lane_halve;

  rsp_fft_agu #(
    .LANES (LANES)
  ) u_agu (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .range_start      (range_start),
    .range_ramp       (range_ramp),
    .doppler_start    (doppler_start),
    .fine             (fine),
    .range_halve      (range_halve),
    .doppler_halve    (doppler_halve),
    .done             (agu_done),
    .busy             (agu_busy),
    .rd_valid         (agu_rd_valid),
    .rd_channel       (agu_rd_channel),
    .rd_index         (agu_rd_index),
    .wr_valid         (wr_valid),
    .wr_channel       (wr_channel),
    .wr_index         (wr_index),
    .lane_valid       (lane_valid),
    .lane_coef_re     (lane_coef_re),
    .lane_coef_im     (lane_coef_im),
    .lane_window_mode (lane_window_mode),
    .lane_halve       (lane_halve)
  );

  // Cube read slots, shared with the CFAR on slots 0 and 2
  logic [3:0]       rd_valid;
  logic [3:0]       rd_channel;
  logic [3:0][10:0] rd_index;
  logic [3:0][31:0] rd_data;
  logic             cfar_rd_valid;
  logic [10:0]      cfar_rd_index;

  always_comb begin
    rd_valid = agu_rd_valid;
    rd_channel = agu_rd_channel;
    rd_index = agu_rd_index;
    if (cfar_phase) begin
      rd_valid[0] = cfar_rd_valid;
      rd_channel[0] = 1'b0;
      rd_index[0] = cfar_rd_index;
      rd_valid[2] = cfar_rd_valid;
      rd_channel[2] = 1'b1;
      rd_index[2] = cfar_rd_index;
    end
  end

  rsp_cube u_cube (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .fine       (fine),
    .rd_valid   (rd_valid),
    .rd_channel (rd_channel),
    .rd_index   (rd_index),
    .rd_data    (rd_data),
    .wr_valid   (wr_valid),
    .wr_channel (wr_channel),
    .wr_index   (wr_index),
    .wr_data    (wr_data),
    .in_valid   (in_valid),
    .in_index   (in_index),
    .in_data0   (in_data0),
    .in_data1   (in_data1),
    .in_ready   (in_ready)
  );

  // Butterfly lanes, lane l on read and write slots 2l and 2l+1
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      rsp_butterfly u_butterfly (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .test_mode   (test_mode),
        .in_valid    (lane_valid),
        .op_a        (rd_data[2*lane]),
        .op_b        (rd_data[2*lane+1]),
        .coef_re     (lane_coef_re),
        .coef_im     (lane_coef_im),
        .window_mode (lane_window_mode),
        .halve       (lane_halve),
        .out_valid   (),
        .res_a       (wr_data[2*lane]),
        .res_b       (wr_data[2*lane+1])
      );
    end else begin : g_unused
      assign wr_data[2*lane] = '0;
      assign wr_data[2*lane+1] = '0;
    end
  end

  // CFAR
  logic        det_valid;
  logic        det_ready;
  logic [6:0]  det_range;
  logic [5:0]  det_doppler;
  logic [19:0] det_power;
  logic [31:0] det_value0;
  logic [31:0] det_value1;
  logic [5:0]  walk_doppler;
  logic [6:0]  walk_range;

  rsp_cfar u_cfar (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .cfar_start   (cfar_start),
    .fine         (fine),
    .rank         (cfar_rank),
    .scale        (cfar_scale),
    .floor        (cfar_floor),
    .abort        (abort),
    .rd_valid     (cfar_rd_valid),
    .rd_index     (cfar_rd_index),
    .rd_data0     (rd_data[0]),
    .rd_data1     (rd_data[2]),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_fine     (),
    .det_range    (det_range),
    .det_doppler  (det_doppler),
    .det_power    (det_power),
    .det_value0   (det_value0),
    .det_value1   (det_value1),
    .walk_doppler (walk_doppler),
    .walk_range   (walk_range),
    .cfar_done    (cfar_done)
  );

  // Coarse list and pairing
  logic        rec_valid;
  logic        rec_ready;
  logic [6:0]  rec_range;
  logic [5:0]  rec_doppler;
  logic [19:0] rec_power;
  logic [7:0]  rec_frame;
  logic [31:0] rec_value0;
  logic [31:0] rec_value1;
  logic        rec_last;
  logic        rec_marker;
  logic        rec_truncated;

  rsp_pair u_pair (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .test_mode              (test_mode),
    .cfar_start             (cfar_start),
    .fine                   (fine),
    .cfar_done              (cfar_done),
    .abort                  (abort),
    .frame_number           (frame_number),
    .det_valid              (det_valid),
    .det_ready              (det_ready),
    .det_range              (det_range),
    .det_doppler            (det_doppler),
    .det_power              (det_power),
    .det_value0             (det_value0),
    .det_value1             (det_value1),
    .walk_doppler           (walk_doppler),
    .walk_range             (walk_range),
    .rec_valid              (rec_valid),
    .rec_ready              (rec_ready),
    .rec_range              (rec_range),
    .rec_doppler            (rec_doppler),
    .rec_power              (rec_power),
    .rec_frame              (rec_frame),
    .rec_value0             (rec_value0),
    .rec_value1             (rec_value1),
    .rec_last               (rec_last),
    .rec_marker             (rec_marker),
    .rec_truncated          (rec_truncated),
    .coarse_count           (),
    .list_overflow          (list_overflow),
    .frame_close            (frame_close),
    .frame_marker_errors    (frame_marker_errors),
    .frame_sequence_cycles  (frame_sequence_cycles),
    .frame_ramp_cycles      (frame_ramp_cycles),
    .pair_done              (pair_done),
    .report_frame           (pair_frame),
    .report_truncated       (pair_truncated),
    .report_coarse_count    (pair_coarse_count),
    .report_fine_count      (pair_fine_count),
    .report_paired_count    (pair_paired_count),
    .report_marker_errors   (pair_marker_errors),
    .report_sequence_cycles (pair_sequence_cycles),
    .report_ramp_cycles     (pair_ramp_cycles)
  );

  // Output stream
  rsp_output u_output (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_range     (rec_range),
    .rec_doppler   (rec_doppler),
    .rec_power     (rec_power),
    .rec_frame     (rec_frame),
    .rec_value0    (rec_value0),
    .rec_value1    (rec_value1),
    .rec_last      (rec_last),
    .rec_marker    (rec_marker),
    .rec_truncated (rec_truncated),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Register file
  logic [6:0]  cfg_range_halve;
  logic [5:0]  cfg_doppler_halve;
  logic [3:0]  cfg_rank;
  logic [7:0]  cfg_scale;
  logic [19:0] cfg_floor;
  logic        commit;
  logic        commit_pending;
  logic [4:0]  event_arrived;
  logic [11:0] held_coarse_count;
  logic [11:0] held_fine_count;
  logic [11:0] held_paired_count;
  logic [11:0] held_marker_errors;
  logic [15:0] held_sequence_cycles;
  logic [15:0] held_ramp_cycles;
  logic [7:0]  held_frame_number;
  logic        held_truncated;

  rsp_regs u_regs (
    .pclk                   (pclk),
    .presetn                (presetn_sync_n),
    .test_mode              (test_mode),
    .apb_paddr              (apb_paddr),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .cfg_range_halve        (cfg_range_halve),
    .cfg_doppler_halve      (cfg_doppler_halve),
    .cfg_rank               (cfg_rank),
    .cfg_scale              (cfg_scale),
    .cfg_floor              (cfg_floor),
    .commit                 (commit),
    .commit_pending         (commit_pending),
    .event_arrived          (event_arrived),
    .report_coarse_count    (held_coarse_count),
    .report_fine_count      (held_fine_count),
    .report_paired_count    (held_paired_count),
    .report_marker_errors   (held_marker_errors),
    .report_sequence_cycles (held_sequence_cycles),
    .report_ramp_cycles     (held_ramp_cycles),
    .report_frame_number    (held_frame_number),
    .report_truncated       (held_truncated)
  );

  // Clock-domain crossing. The register file copies the frame report from a
  // hold in u_cdc, not from the snapshot, because frame closes that drain back
  // to back from the close queue change the snapshot within a few cycles.
  rsp_cdc u_cdc (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .pclk                (pclk),
    .presetn             (presetn_sync_n),
    .cfg_range_halve     (cfg_range_halve),
    .cfg_doppler_halve   (cfg_doppler_halve),
    .cfg_rank            (cfg_rank),
    .cfg_scale           (cfg_scale),
    .cfg_floor           (cfg_floor),
    .commit              (commit),
    .commit_pending      (commit_pending),
    .event_arrived       (event_arrived),
    .frame_start         (frame_start),
    .range_halve         (range_halve),
    .doppler_halve       (doppler_halve),
    .cfar_rank           (cfar_rank),
    .cfar_scale          (cfar_scale),
    .cfar_floor          (cfar_floor),
    .event_frame_done    (event_frame_done),
    .event_marker_error  (event_marker_error),
    .event_list_overflow (event_list_overflow),
    .event_truncated     (event_truncated),
    .report              ({report_truncated, report_frame_number, report_ramp_cycles, report_sequence_cycles,
                           report_marker_errors, report_paired_count, report_fine_count, report_coarse_count}),
    .report_hold         ({held_truncated, held_frame_number, held_ramp_cycles, held_sequence_cycles,
                           held_marker_errors, held_paired_count, held_fine_count, held_coarse_count})
  );

endmodule
