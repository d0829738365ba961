module rob_drain_engine #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         srst_n,

  input  logic         run_valid,
  input  logic [5:0]   run_stream,
  input  logic [3:0]   run_start,
  input  logic [4:0]   run_length,
  input  logic         run_own,
  input  logic [7:0]   run_own_slot,
  input  logic         run_wait,
  output logic         run_space,

  input  logic [127:0] pointer_words,
  input  logic         eop_sent,

  input  logic         hold,
  output logic         read_valid,
  output logic [7:0]   read_slot,
  output logic [5:0]   read_stream
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [127:0]         run_words;
  logic [5:0]           queue_stream [DEPTH];
  logic [3:0]           queue_start [DEPTH];
  logic [4:0]           queue_length [DEPTH];
  logic [127:0]         queue_words [DEPTH];
  logic [DEPTH-1:0]     queue_wait;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W:0]   count;
  logic [3:0]           offset;

  logic                 empty;
  logic                 head_valid;
  logic                 head_wait;
  logic [5:0]           head_stream;
  logic [3:0]           head_start;
  logic [4:0]           head_length;
  logic [127:0]         head_words;
  logic [3:0]           position;
  logic                 issue;
  logic                 last;

  // a run decided in this cycle is entered in the next one, so it is counted as taken now.
  assign run_space = count + (POINTER_W + 1)'(run_valid) < (POINTER_W + 1)'(DEPTH);

  // the arrival that opens a draining run brings its own slot
  always_comb begin
    run_words = pointer_words;
    for (int window_position = 0; window_position < 16; window_position++) begin
      if (run_own && run_start == 4'(window_position)) begin
        run_words[window_position * 8 +: 8] = run_own_slot;
      end
    end
  end

  // run queue
  always_ff @(posedge clk) begin
    if (run_valid) begin
      queue_stream[tail] <= run_stream;
      queue_start[tail] <= run_start;
      queue_length[tail] <= run_length;
      queue_words[tail] <= run_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queue_wait <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (run_valid && tail == POINTER_W'(i)) begin
          queue_wait[i] <= run_wait && !eop_sent;
        end else if (eop_sent) begin
          queue_wait[i] <= 1'b0;
        end
      end
    end
  end

  // an empty queue passes the new run straight to the head, so its first request can leave in
  // the cycle after the pointer read.
  assign empty = count == '0;
  assign head_valid = !empty || run_valid;
  assign head_wait = empty ? run_wait : queue_wait[head];
  assign head_stream = empty ? run_stream : queue_stream[head];
  assign head_start = empty ? run_start : queue_start[head];
  assign head_length = empty ? run_length : queue_length[head];
  assign head_words = empty ? run_words : queue_words[head];

  // a run that waits for pool beats may send its first request in the cycle of the last one
  assign issue = head_valid && (!head_wait || eop_sent) && !hold;
  assign position = head_start + offset;
  assign last = {1'b0, offset} + 5'd1 == head_length;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      offset <= '0;
    end else begin
      if (run_valid) begin
        tail <= tail + 1'b1;
      end
      if (issue && last) begin
        head <= head + 1'b1;
        offset <= '0;
      end else if (issue) begin
        offset <= offset + 4'd1;
      end
      count <= count + (POINTER_W + 1)'(run_valid) - (POINTER_W + 1)'(issue && last);
    end
  end

  // partition output register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot <= head_words[{position, 3'b000} +: 8];
      read_stream <= head_stream;
    end
  end

  assert property (@(posedge clk) disable iff (srst_n !== 1'b1) run_valid |-> count < (POINTER_W + 1)'(DEPTH))
    else $error("run queue overflow");

  assert property (@(posedge clk) disable iff (srst_n !== 1'b1) run_valid |-> run_length != '0)
    else $error("empty run");

endmodule
