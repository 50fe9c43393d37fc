// Logic that the LLR sign ECO adds to the released layout, between cut points of that layout.
// Inputs named *_n come from the QN pins of existing or new scan flops, so they are the
// registers' values inverted. The outputs drive the D pins of the new flops, the data pins of
// the reorder entries and the D pin of ring_out_data[1].
module msdd_llr_negate_patch (
  // ring registers and frame state
  input  wire        ring_reset,
  input  wire        ring_in_strobe,
  input  wire        idle_seen_n,
  input  wire [2:0]  byte_count_n,
  input  wire        addressed_n,
  input  wire [7:0]  command_n,
  input  wire        write_data1_n,
  input  wire        llr_negate_n,
  input  wire        ring_out_data1_old,
  output wire        llr_negate_next,
  output wire        ring_out_data1_next,

  // scale crossing, bit 8 of the held word
  input  wire        request_seen_n,
  input  wire        scale_acknowledge_n,
  input  wire        scale_held8_n,
  input  wire        core_reset,
  input  wire        scale_request_n,
  input  wire        acknowledge_seen_n,
  input  wire        scale8_n,
  output wire        scale_held8_next,
  output wire        scale8_next,

  // engines
  input  wire [27:0] schedule_n,
  input  wire [3:0]  window_negate_n,
  input  wire [3:0]  product_negate_n,
  input  wire [47:0] llr_unsigned,
  output wire [3:0]  window_negate_next,
  output wire [3:0]  product_negate_next,
  output wire [47:0] llr_signed
);

  // CONTROL.LLR_NEGATE
  wire [2:0] byte_count = ~byte_count_n;
  wire [7:0] command = ~command_n;
  wire       addressed = ~addressed_n;
  wire       control_address = command[6:0] == 7'h00;
  wire       register_write = !ring_in_strobe && byte_count == 3'd3 && addressed && command[7];
  wire       control_write = register_write && control_address;
  wire       llr_negate = ~llr_negate_n;

  assign llr_negate_next = !ring_reset && (control_write ? ~write_data1_n : llr_negate);

  // CONTROL read, bit 1. The released read of CONTROL gives 0 in this bit.
  wire frame_byte = ring_in_strobe && ~idle_seen_n;
  wire control_read = frame_byte && byte_count == 3'd2 && addressed && !command[7] && control_address;

  assign ring_out_data1_next = ring_out_data1_old || (!ring_reset && control_read && llr_negate);

  // held word, ring side
  wire held_load = !ring_reset && ~request_seen_n && scale_acknowledge_n;

  assign scale_held8_next = held_load ? llr_negate : ~scale_held8_n;

  // core copy
  wire copy_load = ~scale_request_n && ~acknowledge_seen_n;

  assign scale8_next = !core_reset && (copy_load ? ~scale_held8_n : ~scale8_n);

  // per engine: window sign, product stage sign and the negated LLRs
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [6:0] schedule = ~schedule_n[7*lane +: 7];
      wire [6:0] reorder_phase = schedule - 7'd106;
      wire       window_load = reorder_phase[4:0] == 5'd30;
      wire       product_negate = ~product_negate_n[lane];
      wire [5:0] left = llr_unsigned[12*lane+6 +: 6];
      wire [5:0] right = llr_unsigned[12*lane +: 6];

      assign window_negate_next[lane] = window_load ? ~scale8_n : ~window_negate_n[lane];
      assign product_negate_next[lane] = ~window_negate_n[lane];
      assign llr_signed[12*lane+6 +: 6] = product_negate ? 6'd0 - left : left;
      assign llr_signed[12*lane +: 6] = product_negate ? 6'd0 - right : right;
    end
  endgenerate

endmodule
