// Frame and pass sequencer of the decoder.
// A frame is taken from the sample double buffer once the previous frame's last outer pass has
// ended, and decoded in six iterations of an inner pass followed by an outer pass, each pass started
// in the cycle after the previous one reports done. The drain of a frame's decisions overlaps the
// next frame's first inner pass, which reads no a priori; that frame's first outer pass waits for it.

module sccc_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       event_reset_n,

  // sample input
  input  logic       frame_ready,
  output logic       frame_take,
  output logic       frame_release,

  // inner SISO
  output logic       inner_start,
  output logic       inner_first_iteration,
  input  logic       inner_done,

  // outer SISO
  output logic       outer_start,
  output logic       outer_first_iteration,
  output logic       outer_last_iteration,
  input  logic       outer_done,

  // output
  output logic       drain_start,
  input  logic       drain_busy,

  // events and status
  input  logic       event_short,
  input  logic       event_drop,
  input  logic       event_frame_done,
  output logic [2:0] event_toggle,
  output logic       busy,

  // extrinsic RAM owners; the inner SISO owns both RAMs otherwise
  output logic       i2o_outer_owner,
  output logic       o2i_outer_owner,
  output logic       o2i_output_owner
);

  localparam logic [2:0] LAST_ITERATION = 3'd6;

  logic [2:0] iteration;
  logic       outer_running;
  logic       outer_waiting;
  logic       draining;

  // pass and frame decisions for the next cycle
  logic frame_finish;
  logic next_frame;
  logic next_inner;
  logic first_outer;
  logic drain_clear;
  logic next_outer;

  assign frame_finish = outer_done && (iteration == LAST_ITERATION);
  assign next_frame = frame_ready && (!busy || frame_finish);
  assign next_inner = outer_done && (iteration != LAST_ITERATION);
  assign first_outer = inner_done && (iteration == 3'd1);
  assign drain_clear = !draining || (!drain_start && !drain_busy);

  // The first outer pass of a frame writes the outer-to-inner RAM, so it waits for the drain.
  assign next_outer = (inner_done && !first_outer) || ((first_outer || outer_waiting) && drain_clear);

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= 3'd1;
      outer_running <= 1'b0;
      outer_waiting <= 1'b0;
      draining <= 1'b0;
      frame_take <= 1'b0;
      frame_release <= 1'b0;
      inner_start <= 1'b0;
      inner_first_iteration <= 1'b0;
      outer_start <= 1'b0;
      outer_first_iteration <= 1'b0;
      outer_last_iteration <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      frame_take <= next_frame;
      frame_release <= inner_done && (iteration == LAST_ITERATION);
      inner_start <= next_frame || next_inner;
      outer_start <= next_outer;
      drain_start <= frame_finish;

      if (next_frame) begin
        busy <= 1'b1;
      end else if (frame_finish) begin
        busy <= 1'b0;
      end

      if (next_frame) begin
        iteration <= 3'd1;
        inner_first_iteration <= 1'b1;
      end else if (next_inner) begin
        iteration <= iteration + 3'd1;
        inner_first_iteration <= 1'b0;
      end

      if (first_outer && !drain_clear) begin
        outer_waiting <= 1'b1;
      end else if (next_outer) begin
        outer_waiting <= 1'b0;
      end

      if (next_outer) begin
        outer_first_iteration <= (iteration == 3'd1);
        outer_last_iteration <= (iteration == LAST_ITERATION);
      end

      if (next_outer) begin
        outer_running <= 1'b1;
      end else if (outer_done) begin
        outer_running <= 1'b0;
      end

      // drain_busy rises in the cycle after drain_start
      if (frame_finish) begin
        draining <= 1'b1;
      end else if (drain_clear) begin
        draining <= 1'b0;
      end
    end
  end

  // RAM owners change on the edge that starts or ends a pass or drain
  assign i2o_outer_owner = outer_running;
  assign o2i_outer_owner = outer_running;
  assign o2i_output_owner = draining;

  // Event toggles are cleared by the fabric reset alone: a core reset leaves both ends of each
  // crossing equal, so it neither creates nor loses an event.
  always_ff @(posedge clk or negedge event_reset_n) begin
    if (!event_reset_n) begin
      event_toggle <= 3'd0;
    end else begin
      event_toggle <= event_toggle ^ {event_short, event_drop, event_frame_done};
    end
  end

endmodule
