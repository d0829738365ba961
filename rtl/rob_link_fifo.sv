module rob_link_fifo
  import rob_pkg::*;
(
  input  logic         lnk_clk,
  input  logic         lnk_srst_n,
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_sop,
  input  logic [127:0] write_data,
  input  logic         write_flush,
  input  logic         write_commit,
  input  logic         write_drop,
  input  logic         beat_done,
  output logic         core_reset_seen,
  output logic         lnk_credit,

  output logic         head_valid,
  output logic         head_sop,
  output logic [127:0] head_data,
  input  logic         head_pop
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // core reset in the link domain
  // the reset pin is registered before it crosses, so the partition's timing view
  // relates the pin to core_clk alone
  logic core_srst_held;
  logic core_srst_lnk;
  logic both_reset;

  always_ff @(posedge core_clk) begin
    core_srst_held <= core_srst_n;
  end

  rob_sync u_core_reset_sync (
    .clk (lnk_clk),
    .d   (core_srst_held),
    .q   (core_srst_lnk)
  );

  // only the link side clears its pointers. the read side takes the published
  // pointer after every core reset, so it follows a clear at any reset timing.
  assign both_reset = !lnk_srst_n && !core_srst_lnk;

  // write and commit pointers
  pointer_t write_ptr;
  pointer_t commit_ptr;
  pointer_t commit_next;
  pointer_t write_base;
  pointer_t write_next;

  assign write_base = write_flush ? commit_ptr : write_ptr;
  assign write_next = write_base + pointer_t'(write_valid);
  assign commit_next = lnk_srst_n && write_commit ? write_next : commit_ptr;

  always_ff @(posedge lnk_clk) begin
    if (both_reset) begin
      write_ptr <= '0;
      commit_ptr <= '0;
    end else if (!lnk_srst_n) begin
      write_ptr <= commit_ptr;
    end else if (write_commit) begin
      write_ptr <= write_next;
      commit_ptr <= write_next;
    end else if (write_drop) begin
      write_ptr <= commit_ptr;
    end else begin
      write_ptr <= write_next;
    end
  end

  // reset handshake, link side
  // after a core reset the read side asks where the entries committed before it
  // end. the answer is the published pointer, which holds still from the
  // acknowledge until the request falls, and no credit is returned meanwhile.
  pointer_t   publish_ptr;
  logic       reset_request;
  logic       request_lnk;
  logic       reset_acknowledge;
  logic       reset_hold;
  logic [1:0] hold_history;
  logic       acknowledge_ready;

  rob_sync u_reset_request_sync (
    .clk (lnk_clk),
    .d   (reset_request),
    .q   (request_lnk)
  );

  // a request also starts the hold, in case the link side never saw the reset.
  // three cycles of hold let the beats in the receive pipeline commit or drop.
  assign acknowledge_ready = reset_hold && hold_history == 2'b11 && core_srst_lnk && publish_ptr == write_ptr;

  always_ff @(posedge lnk_clk) begin
    reset_hold <= !core_srst_lnk || request_lnk || (reset_hold && !reset_acknowledge);
    hold_history <= {hold_history[0], reset_hold};
    reset_acknowledge <= request_lnk && (reset_acknowledge || acknowledge_ready);
  end

  // beats are accepted again from the acknowledge on
  assign core_reset_seen = !core_srst_lnk || (reset_hold && !reset_acknowledge);

  // publish one entry per link cycle toward the commit point. a commit can
  // move by five entries at once, and its gray code would then change in
  // several bits at the synchronizer input. the first entry is published
  // with the commit itself, in the edge that writes the last word.
  pointer_t publish_gray;

  always_ff @(posedge lnk_clk) begin
    if (both_reset) begin
      publish_ptr <= '0;
      publish_gray <= '0;
    end else if (publish_ptr != commit_next && !reset_acknowledge) begin
      publish_ptr <= publish_ptr + 1'b1;
      publish_gray <= to_gray(publish_ptr + 1'b1);
    end
  end

  // storage
  logic [FIFO_DEPTH-1:0] entry_write;
  logic [128:0]          entry [FIFO_DEPTH];

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      entry_write[i] = write_valid && write_base[INDEX_W-1:0] == INDEX_W'(i);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         gated_clk;
    logic [128:0] word;

    rob_clock_gate u_clock_gate (
      .clk         (lnk_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {write_sop, write_data};
    end

    assign entry[i] = word;
  end

  // read pointer in the link domain
  pointer_t read_gray_lnk;
  pointer_t read_ptr_lnk;
  pointer_t read_gray;

  rob_sync #(.WIDTH(POINTER_W)) u_read_sync (
    .clk (lnk_clk),
    .d   (read_gray),
    .q   (read_gray_lnk)
  );

  // decoded without a register, which keeps the credit loop one link cycle shorter
  assign read_ptr_lnk = from_gray(read_gray_lnk);

  // credit return
  logic [INDEX_W:0]   outstanding;
  logic [INDEX_W+1:0] reserved;
  logic               grant;

  // the read pointer jumps during the hold, so its copy here is only used after it
  assign reserved = {1'b0, write_ptr - read_ptr_lnk} + {1'b0, outstanding};
  assign grant = core_srst_lnk && !reset_hold && reserved < (INDEX_W + 2)'(FIFO_DEPTH);

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      outstanding <= '0;
      lnk_credit <= 1'b0;
    end else begin
      outstanding <= outstanding + (INDEX_W + 1)'(grant) - (INDEX_W + 1)'(beat_done);
      lnk_credit <= grant;
    end
  end

  // reset handshake, core side
  // the request rises once the core reset is over and the acknowledge of the last
  // request has fallen. the read pointer jumps to the published pointer when the
  // acknowledge arrives, and the request falls a cycle later, after the new read
  // pointer has been launched toward the link side.
  pointer_t publish_gray_core;
  pointer_t publish_core;
  logic     acknowledge_core;
  logic     realign;
  logic     realign_now;

  rob_sync #(.WIDTH(POINTER_W)) u_publish_sync (
    .clk (core_clk),
    .d   (publish_gray),
    .q   (publish_gray_core)
  );

  rob_sync u_reset_acknowledge_sync (
    .clk (core_clk),
    .d   (reset_acknowledge),
    .q   (acknowledge_core)
  );

  assign publish_core = from_gray(publish_gray_core);
  assign realign_now = core_srst_n && realign && reset_request && acknowledge_core;

  always_ff @(posedge core_clk) begin
    realign <= !core_srst_n || (realign && !realign_now);
    reset_request <= core_srst_n && realign && (reset_request || !acknowledge_core);
  end

  // read side
  pointer_t              read_ptr;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [128:0]          read_word;
  logic                  available;
  logic                  read_take;
  logic                  head_full;
  logic                  head_leaves;
  logic                  head_clk;

  assign available = read_gray != publish_gray_core;

  // a one-hot copy of the read index selects the entry, so the mux has no decoder in front
  always_comb begin
    read_word = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      read_word = read_word | ({129{read_select[i]}} & entry[i]);
    end
  end

  // the entries cross into the head register through the mux alone, and the
  // pop works on registered state only. a read in the first cycle of a core
  // reset is lost with the head register and undone by the jump.
  assign head_valid = core_srst_n && head_full;
  assign head_leaves = head_full && head_pop;
  assign read_take = !realign && available && (!head_full || head_leaves);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      head_full <= 1'b0;
    end else if (read_take) begin
      head_full <= 1'b1;
    end else if (head_leaves) begin
      head_full <= 1'b0;
    end
  end

  rob_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_sop, head_data} <= read_word;
  end

  always_ff @(posedge core_clk) begin
    if (realign_now) begin
      read_ptr <= publish_core;
      read_gray <= publish_gray_core;
      read_select <= FIFO_DEPTH'(1) << publish_core[INDEX_W-1:0];
    end else if (read_take) begin
      read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
      read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
    end
  end

  // crossing checks
  // both checks wait for their own domain's reset, before which the pointers hold
  // whatever the flops powered up with
  gray_publish_step: assert property (@(posedge lnk_clk) disable iff (lnk_srst_n !== 1'b1)
    !$isunknown($past(publish_gray)) && !$past(both_reset)
    |-> $countones(publish_gray ^ $past(publish_gray)) <= 1);

  gray_read_step: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    !$isunknown($past(read_gray)) && !$past(realign_now)
    |-> $countones(read_gray ^ $past(read_gray)) <= 1);

  // the published pointer is what the read side jumps to, so it must not move
  // while the acknowledge is up
  publish_held: assert property (@(posedge lnk_clk)
    reset_acknowledge === 1'b1 && both_reset === 1'b0 |=> $stable(publish_ptr));

  no_overflow: assert property (@(posedge lnk_clk) disable iff (lnk_srst_n !== 1'b1)
    write_valid && !reset_hold |-> pointer_t'(write_base - read_ptr_lnk) < pointer_t'(FIFO_DEPTH));

  credit_bound: assert property (@(posedge lnk_clk) disable iff (lnk_srst_n !== 1'b1)
    core_srst_lnk && !reset_hold |-> reserved <= (INDEX_W + 2)'(FIFO_DEPTH));

  pop_published: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    head_pop |-> head_valid);

  read_select_index: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    !realign |-> read_select == FIFO_DEPTH'(1) << read_ptr[INDEX_W-1:0]);

  // an entry read in cycle 0 is at the head in cycle 1, unless cycle 0 begins a core reset
  head_load: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    read_take && core_srst_n |=> head_full && {head_sop, head_data} == $past(read_word));

  // the link-domain pointer is read directly here. it only moves ahead of the
  // value that the reader has seen, and it holds still while the read side jumps
  // to it, which makes both checks safe to sample.
  take_published: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    read_take |-> pointer_t'(publish_ptr - read_ptr) != '0
               && pointer_t'(publish_ptr - read_ptr) <= pointer_t'(FIFO_DEPTH));

  realign_published: assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1)
    realign_now |-> publish_core == publish_ptr);

endmodule
