module rob_port_out
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         srst_n,

  input  logic         head_valid,
  input  logic         head_sop,
  input  logic [127:0] head_data,
  output logic         head_pop,

  output logic         header_valid,
  output logic [15:0]  header_fields,
  output logic [6:0]   incoming_fields,
  output logic         stage_load,
  input  logic         header_accept,
  input  logic         decide_drop,
  input  logic         decide_pool,
  input  logic         decide_defer,
  input  logic [7:0]   decide_ticket,
  input  logic [5:0]   decide_stream,
  input  logic [7:0]   decide_slot,

  input  logic         hold,
  output logic         beat_ready,
  output logic         eop_sent,
  output logic         message_open,

  output logic         beat_valid,
  output logic         beat_pool,
  output logic         beat_defer,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [2:0]   beat_index,
  output logic [5:0]   beat_stream,
  output logic [7:0]   beat_slot,
  output logic [127:0] beat_data
);

  logic         stage_valid;
  logic         stage_sop;
  logic [127:0] stage_data;
  logic         skid_valid;
  logic         skid_sop;
  logic [127:0] skid_data;

  logic         message_active;
  logic         message_drop;
  logic         message_pool;
  logic         message_defer;
  logic [5:0]   message_stream;
  logic [7:0]   message_slot;
  logic [2:0]   message_index;

  logic         stage_header;
  logic         stage_body;
  logic         body_discard;
  logic         body_send;
  logic         header_send;
  logic         header_has_data;
  logic         stage_leaves;

  // beat classes in the stage
  assign stage_header = stage_valid && stage_sop;
  assign stage_body = stage_valid && !stage_sop;
  assign header_valid = stage_header;
  assign header_fields = stage_data[15:0];
  assign header_has_data = stage_data[HDR_HAS_DATA];
  assign beat_ready = !hold;

  // data beats of a dropped message are discarded, also while the top holds
  assign body_discard = !message_active || message_drop;
  assign body_send = stage_body && !body_discard && !hold;
  assign header_send = stage_header && header_accept && !decide_drop;
  assign stage_leaves = stage_header ? header_accept : (stage_body && (body_discard || !hold));

  // the pop depends on the skid register alone, so the stream decision stays off the FIFO
  // read pointer. A beat popped while the stage is held waits in the skid register.
  assign head_pop = head_valid && !skid_valid;
  assign stage_load = !stage_valid || stage_leaves;
  assign incoming_fields = skid_valid ? skid_data[6:0] : head_data[6:0];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= skid_valid || head_pop;
        skid_valid <= 1'b0;
      end else if (head_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_sop <= skid_valid ? skid_sop : head_sop;
      stage_data <= skid_valid ? skid_data : head_data;
    end
    if (!stage_load && head_pop) begin
      skid_sop <= head_sop;
      skid_data <= head_data;
    end
  end

  // message in progress
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      message_active <= 1'b0;
      message_drop <= 1'b0;
      message_pool <= 1'b0;
      message_defer <= 1'b0;
      message_stream <= '0;
      message_slot <= '0;
      message_index <= '0;
    end else if (stage_header && header_accept) begin
      message_active <= header_has_data;
      message_drop <= decide_drop;
      message_pool <= decide_pool;
      message_defer <= decide_defer;
      message_stream <= decide_stream;
      message_slot <= decide_defer ? decide_ticket : decide_slot;
      message_index <= 3'd1;
    end else if (stage_body && stage_leaves && message_active) begin
      message_index <= message_index + 3'd1;
      if (message_index == 3'd4) begin
        message_active <= 1'b0;
      end
    end
  end

  assign eop_sent = (header_send && !header_has_data) || (body_send && message_index == 3'd4);
  assign message_open = message_active && !message_drop && !(body_send && message_index == 3'd4);

  // partition output register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= header_send || body_send;
    end
  end

  // the fields are loaded in every cycle and qualified by beat_valid, which keeps the stream
  // decision off their enables.
  always_ff @(posedge clk) begin
    beat_pool <= stage_header ? decide_pool : message_pool;
    beat_defer <= stage_header ? decide_defer : message_defer;
    beat_sop <= stage_header;
    beat_eop <= stage_header ? !header_has_data : message_index == 3'd4;
    beat_index <= stage_header ? 3'd0 : message_index;
    beat_stream <= stage_header ? decide_stream : message_stream;
    beat_slot <= stage_header ? (decide_defer ? decide_ticket : decide_slot) : message_slot;
    beat_data <= stage_data;
  end

  // a bypass header read from the link FIFO in cycle 0 is in the head register in cycle 1, in the
  // stage in cycle 2 and in the partition output register in cycle 3
  assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    $past(head_pop && head_sop && stage_load && !skid_valid) && header_accept && !decide_drop && !decide_pool
    && !decide_defer |=> beat_valid && beat_sop && !beat_pool && !beat_defer && beat_data == $past(stage_data))
    else $error("bypass header missed the output register at cycle 3");

endmodule
