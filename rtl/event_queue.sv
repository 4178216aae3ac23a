// ============================================================================
// event_queue.sv  Event record FIFO with a prefetched head
// ============================================================================

module event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        event_valid,
  input  logic [63:0] event_record,
  output logic        inc_event_drops,

  output logic        queue_valid,
  output logic [63:0] queue_record,
  input  logic        queue_take,
  output logic        queue_empty,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [5:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam logic [6:0] DEPTH = 7'd64;

  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_q;
  logic [6:0]  waiting_q;
  logic        read_wait_q;
  logic        read_data_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        drops_q;
  logic        write_now;
  logic        read_now;
  logic        take;

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // Writes have the port. A record counts as waiting until the output stage
  // takes it, so the prefetched head and a read in flight still count.
  assign write_now = event_valid & (waiting_q != DEPTH);
  assign read_now  = ~write_now & (stored_q != 7'd0) & ~head_valid_q
                   & ~read_wait_q & ~read_data_q;
  assign take      = queue_take & head_valid_q;

  assign ram_enable = write_now | read_now;
  assign ram_write  = write_now;
  assign ram_addr   = write_now ? write_pointer_q : read_pointer_q;
  assign ram_wdata  = event_record;

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      waiting_q       <= '0;
      read_wait_q     <= 1'b0;
      read_data_q     <= 1'b0;
      head_valid_q    <= 1'b0;
      drops_q         <= 1'b0;
    end else begin
      drops_q     <= event_valid & ~write_now;
      read_wait_q <= read_now;
      read_data_q <= read_wait_q;

      if (write_now) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read_now) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end

      stored_q  <= stored_q + 7'(write_now) - 7'(read_now);
      waiting_q <= waiting_q + 7'(write_now) - 7'(take);

      if (read_data_q) begin
        head_valid_q <= 1'b1;
      end else if (take) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // The head record keeps its enable beside the clock gate, so that scan
  // capture with the gate held open acts as operation does. The gate is also
  // open during reset, so simulation applies a reset without a falling edge.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_data_q | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (read_data_q) begin
      head_q <= ram_rdata;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign queue_valid     = head_valid_q;
  assign queue_record    = head_q;
  assign queue_empty     = (waiting_q == 7'd0);
  assign inc_event_drops = drops_q;

endmodule
