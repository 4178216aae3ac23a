// ============================================================================
// control_regs.sv  Register map, counters and soft reset request
// ============================================================================

module control_regs
  import anguilla_pkg::*;
#(
  parameter logic [15:0] CHIP_ID = BASE_CHIP_ID
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_proc_n,
  input  logic        test_mode,

  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        wr_toggle,
  input  logic [6:0]  rd_addr,
  input  logic        rd_toggle,
  output logic [15:0] rd_data,

  input  logic        inc_pulse_drops,
  input  logic        inc_pulse_errors,
  input  logic        inc_run_drops,
  input  logic        inc_track_drops,
  input  logic        inc_event_drops,
  input  logic        inc_group_skips,
  input  logic [15:0] frame_count,
  input  logic [15:0] pulse_count,
  input  logic [6:0]  tracks_open,
  input  logic        ready,
  input  logic        soft_reset_busy,
  input  logic        grouping_busy,
  input  logic        queue_empty,

  output logic        cfg_enable,
  output logic [3:0]  cfg_gauge,
  output logic [15:0] cfg_frame_len,
  output logic [15:0] cfg_shift,
  output logic [3:0]  cfg_det_k,
  output logic [7:0]  cfg_det_shift,
  output logic [15:0] cfg_mean_init,
  output logic [15:0] cfg_spread_init,
  output logic [7:0]  cfg_warmup,
  output logic [7:0]  cfg_confirm,
  output logic [63:0] cfg_class,
  output logic        soft_reset_req
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_GAUGE        = 7'h03;
  localparam logic [6:0] ADDR_FRAME_LEN    = 7'h04;
  localparam logic [6:0] ADDR_SHIFT        = 7'h05;
  localparam logic [6:0] ADDR_DET_K        = 7'h06;
  localparam logic [6:0] ADDR_DET_SHIFT    = 7'h07;
  localparam logic [6:0] ADDR_MEAN_INIT    = 7'h08;
  localparam logic [6:0] ADDR_SPREAD_INIT  = 7'h09;
  localparam logic [6:0] ADDR_WARMUP       = 7'h0A;
  localparam logic [6:0] ADDR_CONFIRM      = 7'h0B;
  localparam logic [6:0] ADDR_CLASS0       = 7'h0C;
  localparam logic [6:0] ADDR_CLASS1       = 7'h0D;
  localparam logic [6:0] ADDR_CLASS2       = 7'h0E;
  localparam logic [6:0] ADDR_CLASS3       = 7'h0F;
  localparam logic [6:0] ADDR_PULSE_DROPS  = 7'h10;
  localparam logic [6:0] ADDR_PULSE_ERRORS = 7'h11;
  localparam logic [6:0] ADDR_RUN_DROPS    = 7'h12;
  localparam logic [6:0] ADDR_TRACK_DROPS  = 7'h13;
  localparam logic [6:0] ADDR_EVENT_DROPS  = 7'h14;
  localparam logic [6:0] ADDR_GROUP_SKIPS  = 7'h15;
  localparam logic [6:0] ADDR_FRAME_COUNT  = 7'h16;
  localparam logic [6:0] ADDR_PULSE_COUNT  = 7'h17;
  localparam logic [6:0] ADDR_TRACKS_OPEN  = 7'h18;

  logic [1:0]  toggle_sync;
  logic        wr_seen_q;
  logic        rd_seen_q;
  logic        write_strobe;
  logic        read_strobe;

  logic        enable_q;
  logic [3:0]  gauge_q;
  logic [15:0] frame_len_q;
  logic [15:0] shift_q;
  logic [3:0]  det_k_q;
  logic [7:0]  det_shift_q;
  logic [15:0] mean_init_q;
  logic [15:0] spread_init_q;
  logic [7:0]  warmup_q;
  logic [7:0]  confirm_q;
  logic [15:0] class_q [4];

  logic [15:0] pulse_drops_q;
  logic [15:0] pulse_errors_q;
  logic [15:0] run_drops_q;
  logic [15:0] track_drops_q;
  logic [15:0] event_drops_q;
  logic [15:0] group_skips_q;

  logic [15:0] read_value;

  // ==========================================================================
  // Request synchronizers
  // ==========================================================================

  // Address and data from the SPI holding registers are stable for many
  // cycles around a toggle, so only the toggles are synchronized.
  sync_2ff #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rd_toggle, wr_toggle}),
    .q     (toggle_sync)
  );

  assign write_strobe = toggle_sync[0] ^ wr_seen_q;
  assign read_strobe  = toggle_sync[1] ^ rd_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen_q <= 1'b0;
      rd_seen_q <= 1'b0;
    end else begin
      wr_seen_q <= toggle_sync[0];
      rd_seen_q <= toggle_sync[1];
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Registers keep their enables beside the clock gates, so that scan
  // capture with the gates held open acts as operation does. A gate is also
  // open while its registers' reset is low, so simulation applies a reset
  // that starts low and has no falling edge.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b1;
      gauge_q       <= 4'h3;
      frame_len_q   <= 16'h0064;
      shift_q       <= 16'h2211;
      det_k_q       <= 4'hC;
      det_shift_q   <= 8'h87;
      mean_init_q   <= 16'h8000;
      spread_init_q <= 16'h0800;
      warmup_q      <= 8'h08;
      confirm_q     <= 8'h03;
      class_q[0]    <= '0;
      class_q[1]    <= '0;
      class_q[2]    <= '0;
      class_q[3]    <= '0;
    end else if (write_strobe) begin
      case (wr_addr)
        ADDR_CTRL:        enable_q      <= wr_data[0];
        ADDR_GAUGE:       gauge_q       <= wr_data[3:0];
        ADDR_FRAME_LEN:   frame_len_q   <= wr_data;
        ADDR_SHIFT:       shift_q       <= wr_data;
        ADDR_DET_K:       det_k_q       <= wr_data[3:0];
        ADDR_DET_SHIFT:   det_shift_q   <= wr_data[7:0];
        ADDR_MEAN_INIT:   mean_init_q   <= wr_data;
        ADDR_SPREAD_INIT: spread_init_q <= wr_data;
        ADDR_WARMUP:      warmup_q      <= wr_data[7:0];
        ADDR_CONFIRM:     confirm_q     <= wr_data[7:0];
        ADDR_CLASS0:      class_q[0]    <= wr_data;
        ADDR_CLASS1:      class_q[1]    <= wr_data;
        ADDR_CLASS2:      class_q[2]    <= wr_data;
        ADDR_CLASS3:      class_q[3]    <= wr_data;
        default:          ;
      endcase
    end
  end

  assign cfg_enable      = enable_q;
  assign cfg_gauge       = gauge_q;
  assign cfg_frame_len   = frame_len_q;
  assign cfg_shift       = shift_q;
  assign cfg_det_k       = det_k_q;
  assign cfg_det_shift   = det_shift_q;
  assign cfg_mean_init   = mean_init_q;
  assign cfg_spread_init = spread_init_q;
  assign cfg_warmup      = warmup_q;
  assign cfg_confirm     = confirm_q;
  assign cfg_class       = {class_q[3], class_q[2], class_q[1], class_q[0]};

  // ==========================================================================
  // Soft reset request
  // ==========================================================================

  // Combinational, so the processing units enter reset at the edge that
  // writes CTRL. A request during a soft reset or a sweep is ignored.
  assign soft_reset_req = write_strobe & (wr_addr == ADDR_CTRL) & wr_data[1] &
                          ready & ~soft_reset_busy;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears a counter even in the cycle in which it counts
  function automatic logic [15:0] count_next(
    input logic [15:0] value,
    input logic        clear,
    input logic        increment
  );
    if (clear) begin
      return '0;
    end else if (increment && value != 16'hFFFF) begin
      return value + 16'd1;
    end else begin
      return value;
    end
  endfunction

  logic count_step;
  logic count_clk;

  assign count_step = write_strobe | inc_pulse_drops | inc_pulse_errors | inc_run_drops
                    | inc_track_drops | inc_event_drops | inc_group_skips;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_step | ~rst_n | ~rst_proc_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  // Kept through a soft reset
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_drops_q  <= '0;
      pulse_errors_q <= '0;
    end else begin
      pulse_drops_q  <= count_next(pulse_drops_q,
                                   write_strobe && wr_addr == ADDR_PULSE_DROPS,
                                   inc_pulse_drops);
      pulse_errors_q <= count_next(pulse_errors_q,
                                   write_strobe && wr_addr == ADDR_PULSE_ERRORS,
                                   inc_pulse_errors);
    end
  end

  // Cleared by a soft reset
  always_ff @(posedge count_clk or negedge rst_proc_n) begin
    if (!rst_proc_n) begin
      run_drops_q   <= '0;
      track_drops_q <= '0;
      event_drops_q <= '0;
      group_skips_q <= '0;
    end else begin
      run_drops_q   <= count_next(run_drops_q,
                                  write_strobe && wr_addr == ADDR_RUN_DROPS,
                                  inc_run_drops);
      track_drops_q <= count_next(track_drops_q,
                                  write_strobe && wr_addr == ADDR_TRACK_DROPS,
                                  inc_track_drops);
      event_drops_q <= count_next(event_drops_q,
                                  write_strobe && wr_addr == ADDR_EVENT_DROPS,
                                  inc_event_drops);
      group_skips_q <= count_next(group_skips_q,
                                  write_strobe && wr_addr == ADDR_GROUP_SKIPS,
                                  inc_group_skips);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (rd_addr)
      ADDR_ID:           read_value = CHIP_ID;
      ADDR_CTRL:         read_value = {14'd0, soft_reset_busy, enable_q};
      ADDR_STATUS:       read_value = {13'd0, queue_empty, grouping_busy, ready};
      ADDR_GAUGE:        read_value = {12'd0, gauge_q};
      ADDR_FRAME_LEN:    read_value = frame_len_q;
      ADDR_SHIFT:        read_value = shift_q;
      ADDR_DET_K:        read_value = {12'd0, det_k_q};
      ADDR_DET_SHIFT:    read_value = {8'd0, det_shift_q};
      ADDR_MEAN_INIT:    read_value = mean_init_q;
      ADDR_SPREAD_INIT:  read_value = spread_init_q;
      ADDR_WARMUP:       read_value = {8'd0, warmup_q};
      ADDR_CONFIRM:      read_value = {8'd0, confirm_q};
      ADDR_CLASS0:       read_value = class_q[0];
      ADDR_CLASS1:       read_value = class_q[1];
      ADDR_CLASS2:       read_value = class_q[2];
      ADDR_CLASS3:       read_value = class_q[3];
      ADDR_PULSE_DROPS:  read_value = pulse_drops_q;
      ADDR_PULSE_ERRORS: read_value = pulse_errors_q;
      ADDR_RUN_DROPS:    read_value = run_drops_q;
      ADDR_TRACK_DROPS:  read_value = track_drops_q;
      ADDR_EVENT_DROPS:  read_value = event_drops_q;
      ADDR_GROUP_SKIPS:  read_value = group_skips_q;
      ADDR_FRAME_COUNT:  read_value = frame_count;
      ADDR_PULSE_COUNT:  read_value = pulse_count;
      ADDR_TRACKS_OPEN:  read_value = {9'd0, tracks_open};
      default:           read_value = '0;
    endcase
  end

  // Held until the next read request, because the SPI slave shifts it out
  // on its own clock
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_strobe) begin
      rd_data <= read_value;
    end
  end

endmodule
