// APB3 register file and interrupt
module rsp_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic [6:0]  cfg_range_halve,
  output logic [5:0]  cfg_doppler_halve,
  output logic [3:0]  cfg_rank,
  output logic [7:0]  cfg_scale,
  output logic [19:0] cfg_floor,
  output logic        commit,
  input  logic        commit_pending,
  input  logic [4:0]  event_arrived,

  input  logic [11:0] report_coarse_count,
  input  logic [11:0] report_fine_count,
  input  logic [11:0] report_paired_count,
  input  logic [11:0] report_marker_errors,
  input  logic [15:0] report_sequence_cycles,
  input  logic [15:0] report_ramp_cycles,
  input  logic [7:0]  report_frame_number,
  input  logic        report_truncated
);

  localparam logic [31:0] ID_VALUE = 32'h52535001;

  // Register map
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_SCALING      = 10'h002;
  localparam logic [9:0] ADDR_CFAR_CONTROL = 10'h003;
  localparam logic [9:0] ADDR_CFAR_FLOOR   = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h006;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h007;
  localparam logic [9:0] ADDR_DETECTIONS   = 10'h008;
  localparam logic [9:0] ADDR_RECORDS      = 10'h009;
  localparam logic [9:0] ADDR_PERF         = 10'h00a;
  localparam logic [9:0] ADDR_FRAME_STATUS = 10'h00b;

  logic [9:0] word_address;
  logic       write_access;
  logic       report_arrived;

  assign word_address = apb_paddr[11:2];
  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign report_arrived = event_arrived[0];

  // Register clock
  logic       irq_next;
  logic       register_enable;
  logic       register_clk;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;

  assign irq_next = |(irq_status & irq_enable);
  assign register_enable = apb_psel | (|event_arrived) | (irq != irq_next) | ~apb_pready;

  rsp_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (register_enable),
    .test_enable (test_mode),
    .gated_clk   (register_clk)
  );

  // Writes
  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn) begin
      cfg_range_halve <= 7'h7f;
      cfg_doppler_halve <= 6'h3f;
      cfg_rank <= 4'hb;
      cfg_scale <= 8'h10;
      cfg_floor <= 20'h00100;
      irq_enable <= '0;
    end else if (write_access) begin
      case (word_address)
        ADDR_SCALING: begin
          cfg_range_halve <= apb_pwdata[6:0];
          cfg_doppler_halve <= apb_pwdata[13:8];
        end
        ADDR_CFAR_CONTROL: begin
          cfg_rank <= apb_pwdata[3:0];
          cfg_scale <= apb_pwdata[15:8];
        end
        ADDR_CFAR_FLOOR: begin
          cfg_floor <= apb_pwdata[19:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= apb_pwdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // pslverr, registered in the setup phase, marks a refused commit, because nothing else sets it
  // for CONTROL.
  assign commit = write_access & (word_address == ADDR_CONTROL) & apb_pwdata[0] & ~apb_pslverr;

  // Interrupt status, a set wins over a clear in the same cycle
  logic [4:0] status_clear;

  assign status_clear = (write_access & (word_address == ADDR_IRQ_STATUS)) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | event_arrived;
      irq <= irq_next;
    end
  end

  // Frame report copy
  logic [15:0] frame_count;
  logic [11:0] coarse_count;
  logic [11:0] fine_count;
  logic [11:0] paired_count;
  logic [11:0] marker_errors;
  logic [15:0] sequence_cycles;
  logic [15:0] ramp_cycles;
  logic [7:0]  frame_number;
  logic        frame_truncated;

  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn) begin
      frame_count <= '0;
      coarse_count <= '0;
      fine_count <= '0;
      paired_count <= '0;
      marker_errors <= '0;
      sequence_cycles <= '0;
      ramp_cycles <= '0;
      frame_number <= '0;
      frame_truncated <= 1'b0;
    end else if (report_arrived) begin
      frame_count <= frame_count + 16'd1;
      coarse_count <= report_coarse_count;
      fine_count <= report_fine_count;
      paired_count <= report_paired_count;
      marker_errors <= report_marker_errors;
      sequence_cycles <= report_sequence_cycles;
      ramp_cycles <= report_ramp_cycles;
      frame_number <= report_frame_number;
      frame_truncated <= report_truncated;
    end
  end

  // Reads, registered in the setup phase. A transfer that began while pready
  // was still low after presetn is captured again in its access phase.
  logic [31:0] read_value;
  logic        address_error;
  logic        commit_refused;
  logic        read_capture;

  assign read_capture = apb_psel & ~(apb_penable & apb_pready);

  assign address_error = apb_paddr >= 12'h030;
  assign commit_refused = apb_pwrite & (word_address == ADDR_CONTROL) & apb_pwdata[0] & commit_pending;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {31'd0, commit_pending};
      ADDR_SCALING:      read_value = {18'd0, cfg_doppler_halve, 1'b0, cfg_range_halve};
      ADDR_CFAR_CONTROL: read_value = {16'd0, cfg_scale, 4'd0, cfg_rank};
      ADDR_CFAR_FLOOR:   read_value = {12'd0, cfg_floor};
      ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
      ADDR_FRAME_COUNT:  read_value = {16'd0, frame_count};
      ADDR_DETECTIONS:   read_value = {4'd0, fine_count, 4'd0, coarse_count};
      ADDR_RECORDS:      read_value = {4'd0, marker_errors, 4'd0, paired_count};
      ADDR_PERF:         read_value = {ramp_cycles, sequence_cycles};
      ADDR_FRAME_STATUS: read_value = {23'd0, frame_truncated, frame_number};
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge register_clk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (read_capture) begin
        apb_prdata <= read_value;
        apb_pslverr <= address_error | commit_refused;
      end
    end
  end

endmodule
