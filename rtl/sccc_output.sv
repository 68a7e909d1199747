// Output drain: sends the 32 decision words of a frame from the outer-to-inner RAM on valid/ready.
// Reads are issued against credits, one for each place in the output register and its three-word
// buffer, so a word read is always stored; four credits cover the loop from a read request to the
// transfer that frees its place, and the drain sustains one word a cycle while out_ready stays high.

module sccc_output (
  input  logic        clk,
  input  logic        reset_n,

  // controller
  input  logic        drain_start,
  output logic        drain_busy,
  output logic        event_frame_done,

  // decision RAM read port
  output logic        o2i_read_enable,
  output logic [8:0]  o2i_read_address,
  input  logic [31:0] o2i_read_data,

  // output port
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int BUFFER_DEPTH = 3;
  localparam logic [2:0] CREDITS = 3'd4;

  // transfer on the port
  logic transfer;
  logic last_transfer;

  assign transfer = out_valid & out_ready;
  assign last_transfer = transfer & out_last;

  // read issue
  logic [2:0] credits;
  logic [5:0] words_issued;
  logic       issue;

  assign issue = drain_busy & ~words_issued[5] & ((credits != 3'd0) | transfer);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_busy <= 1'b0;
      credits <= CREDITS;
      words_issued <= 6'd0;
      o2i_read_enable <= 1'b0;
      o2i_read_address <= 9'd0;
    end else begin
      if (drain_start && !drain_busy) begin
        drain_busy <= 1'b1;
        words_issued <= 6'd0;
      end else if (last_transfer) begin
        drain_busy <= 1'b0;
      end else if (issue) begin
        words_issued <= words_issued + 6'd1;
      end
      credits <= credits - {2'd0, issue} + {2'd0, transfer};
      o2i_read_enable <= issue;
      if (issue) begin
        o2i_read_address <= {4'd0, words_issued[4:0]};
      end
    end
  end

  // No reset on purpose: a last transfer just before the core reset asserts must still reach the
  // event toggle, which the core reset leaves alone. In reset last_transfer is low, so this clears.
  always_ff @(posedge clk) begin
    event_frame_done <= last_transfer;
  end

  // read data arrives two cycles after the request
  logic [1:0] arrive_pipe;
  logic [1:0] arrive_last_pipe;
  logic       arrive;
  logic       arrive_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrive_pipe <= 2'd0;
      arrive_last_pipe <= 2'd0;
    end else begin
      arrive_pipe <= {arrive_pipe[0], o2i_read_enable};
      arrive_last_pipe <= {arrive_last_pipe[0], o2i_read_address[4:0] == 5'd31};
    end
  end

  assign arrive = arrive_pipe[1];
  assign arrive_last = arrive_last_pipe[1];

  // three-word buffer behind the output register
  logic [31:0] buffer_data [BUFFER_DEPTH];
  logic        buffer_last [BUFFER_DEPTH];
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_count;
  logic        buffer_empty;
  logic        output_free;
  logic        buffer_pop;
  logic        buffer_push;

  assign buffer_empty = (buffer_count == 2'd0);
  assign output_free = ~out_valid | out_ready;
  assign buffer_pop = output_free & ~buffer_empty;
  assign buffer_push = arrive & ~(output_free & buffer_empty);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= (buffer_write == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write] <= o2i_read_data;
      buffer_last[buffer_write] <= arrive_last;
    end
  end

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
      out_last <= 1'b0;
    end else if (output_free) begin
      if (!buffer_empty) begin
        out_valid <= 1'b1;
        out_data <= buffer_data[buffer_read];
        out_last <= buffer_last[buffer_read];
      end else if (arrive) begin
        out_valid <= 1'b1;
        out_data <= o2i_read_data;
        out_last <= arrive_last;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
