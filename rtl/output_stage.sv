// ============================================================================
// output_stage.sv  Host port word selection and pad registers
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        phase_q,
  input  logic        tap_notice,
  output logic        phase_hold,

  input  logic        tap_valid,
  input  logic [15:0] tap_data,

  input  logic        queue_valid,
  input  logic [63:0] queue_record,
  output logic        queue_take,

  input  logic        soft_reset_req,
  output logic        record_idle,

  input  logic        track_alarm,

  output logic        out_valid,
  output logic        out_type,
  output logic [15:0] out_data,
  output logic        alarm
);

  localparam logic TYPE_TAP   = 1'b0;
  localparam logic TYPE_EVENT = 1'b1;

  logic [3:0]  notice_q;
  logic        launch_next;
  logic        flush_q;
  logic        blocked;
  logic        take_tap;
  logic        take_word;
  logic [1:0]  words_left_q;
  logic [47:0] record_rest_q;
  logic        align_valid_q;
  logic        align_type_q;
  logic [15:0] align_data_q;
  logic        align_alarm_q;
  logic        out_valid_q;
  logic        out_type_q;
  logic [15:0] out_data_q;
  logic        alarm_q;

  // ==========================================================================
  // Phase alignment
  // ==========================================================================

  // tap_notice comes in cycle k+1 for a launch at edge k+8. The check waits
  // four cycles, until cycle k+5, so that a hold never delays the last tap of
  // the previous pulse, which launches at k+3 at the latest when the two
  // pulses are out of step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_q <= '0;
    end else begin
      notice_q <= {notice_q[2:0], tap_notice};
    end
  end

  assign phase_hold = notice_q[3] & ~phase_q;

  // The phase will be 1 in the next cycle, so a word loaded at this edge is
  // launched by clk_half at the following one.
  assign launch_next = ~phase_q & ~phase_hold;

  // ==========================================================================
  // Word selection
  // ==========================================================================

  // After a soft reset request no tap word and no new record is loaded. A
  // record already started is finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else if (soft_reset_req) begin
      flush_q <= 1'b1;
    end
  end

  assign blocked    = soft_reset_req | flush_q;
  assign take_tap   = launch_next & tap_valid & ~blocked;
  assign take_word  = launch_next & ~take_tap & (words_left_q != 2'd0);
  assign queue_take = launch_next & ~take_tap & (words_left_q == 2'd0) &
                      queue_valid & ~blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left_q  <= '0;
      align_valid_q <= 1'b0;
      align_type_q  <= TYPE_TAP;
      align_data_q  <= '0;
      align_alarm_q <= 1'b0;
    end else if (launch_next) begin
      align_alarm_q <= track_alarm;
      if (take_tap) begin
        align_valid_q <= 1'b1;
        align_type_q  <= TYPE_TAP;
        align_data_q  <= tap_data;
      end else if (take_word) begin
        align_valid_q <= 1'b1;
        align_type_q  <= TYPE_EVENT;
        align_data_q  <= record_rest_q[47:32];
        words_left_q  <= words_left_q - 2'd1;
      end else if (queue_take) begin
        align_valid_q <= 1'b1;
        align_type_q  <= TYPE_EVENT;
        align_data_q  <= queue_record[63:48];
        words_left_q  <= 2'd3;
      end else begin
        align_valid_q <= 1'b0;
        align_type_q  <= TYPE_TAP;
        align_data_q  <= '0;
      end
    end
  end

  // Remaining words of the record on the port, qualified by words_left_q.
  // The register keeps its enables beside the clock gate, so that scan
  // capture with the gate held open acts as operation does.
  logic record_step;
  logic record_clk;

  assign record_step = queue_take | take_word;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_step),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (queue_take) begin
      record_rest_q <= queue_record[47:0];
    end else if (take_word) begin
      record_rest_q <= {record_rest_q[31:0], 16'd0};
    end
  end

  // ==========================================================================
  // Record boundary
  // ==========================================================================

  // The alignment register is reloaded only at a launch edge, so once it no
  // longer holds an event word the last word of the record has been launched.
  // The output stage reset then comes no earlier than that word's next launch
  // would, which is after the host has captured it.
  assign record_idle = (words_left_q == 2'd0) & ~align_type_q;

  // ==========================================================================
  // Pad registers
  // ==========================================================================

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_type_q  <= 1'b0;
      out_data_q  <= '0;
      alarm_q     <= 1'b0;
    end else begin
      out_valid_q <= align_valid_q;
      out_type_q  <= align_type_q;
      out_data_q  <= align_data_q;
      alarm_q     <= align_alarm_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_type  = out_type_q;
  assign out_data  = out_data_q;
  assign alarm     = alarm_q;

endmodule
