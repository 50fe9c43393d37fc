`timescale 1ns/1ps

// Unit test of msdd_engine on one lane: the warm-up unit's window metric and the LLRs against
// the reference model
module msdd_engine_tb;

  localparam integer N = 8;
  localparam integer WINDOW = 32;
  localparam integer SLOTS_MAX = 16384;
  localparam integer MAX_ERRORS = 10;

  // Schedule, in edges after the clear (edge 0)
  localparam integer INPUT_LEAD = 4;
  localparam integer WARMUP_KEPT = 68;
  localparam integer SCALE_LOADED = 105;
  localparam integer SCALE_DRIVEN = SCALE_LOADED - 15;
  localparam integer OUTPUT_LOADED = 139;

  parameter VECTORS = "tests/cases/engine.hex";

  reg clk;
  reg clear;
  reg [95:0] slots [0:SLOTS_MAX];
  integer slot_total;
  integer window_total;
  integer symbol_total;
  integer file;
  integer status;
  string header_line;
  reg [63:0] header;
  integer errors;
  integer windows_checked;
  integer window_cycles_checked;
  integer llrs_checked;
  integer bubbles_checked;
  integer windows_failed;
  integer window_mismatches;
  integer failed_window;
  integer llrs_failed;

  reg in_valid;
  reg in_seg_start;
  reg [15:0] in_symbol;
  reg [7:0] llr_scale;
  wire out_valid;
  wire [11:0] out_llr;
  wire [1:0] out_saturated;

  msdd_engine #(
    .N(N)
  ) dut (
    .clk(clk),
    .clear(clear),
    .in_valid(in_valid),
    .in_seg_start(in_seg_start),
    .in_symbol(in_symbol),
    .llr_scale(llr_scale),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .out_saturated(out_saturated)
  );

  wire [47:0] warmup_window_metric = dut.u_warmup.window_metric;

  task automatic fail(input integer edge_number, input string message);
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("ERROR edge %0d: %0s", edge_number, message);
    end
  endtask

  initial begin
    clk = 0;
    forever #1 clk = !clk;
  end

  integer edge_number;
  integer last_edge;
  integer slot;
  integer window;
  integer scale_window;
  reg [95:0] word;
  reg [47:0] expected_metric;

  initial begin
    errors = 0;
    windows_checked = 0;
    window_cycles_checked = 0;
    llrs_checked = 0;
    bubbles_checked = 0;
    windows_failed = 0;
    window_mismatches = 0;
    failed_window = -2;
    llrs_failed = 0;
    clear = 1;
    in_valid = 0;
    in_seg_start = 0;
    in_symbol = 0;
    llr_scale = 0;

    // Vectors
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", VECTORS);
      $display("UNIT FAIL");
      $fatal(1);
    end

    // The header gives the length, so that the read below covers the file exactly
    header = 0;
    status = $fgets(header_line, file);
    status = $fscanf(file, "%h", header);
    $fclose(file);
    slot_total = header[31:0];
    if (slot_total <= 0 || slot_total > SLOTS_MAX || slot_total % WINDOW != 0) begin
      $display("ERROR no whole windows in %0s", VECTORS);
      $display("UNIT FAIL");
      $fatal(1);
    end
    if (header[47:32] !== N) begin
      $display("ERROR %0s is made for N = %0d, the engine has N = %0d", VECTORS, header[47:32], N);
      $display("UNIT FAIL");
      $fatal(1);
    end
    $readmemh(VECTORS, slots, 0, slot_total);
    if (slots[0] !== header) begin
      $display("ERROR cannot read %0s", VECTORS);
      $display("UNIT FAIL");
      $fatal(1);
    end
    window_total = slot_total / WINDOW;
    symbol_total = 0;
    for (slot = 0; slot < slot_total; slot = slot + 1)
      symbol_total = symbol_total + slots[1 + slot][88];

    // Slots 0 to 3 are sampled before the clear's last edge and slot 4 at it
    for (slot = 0; slot <= INPUT_LEAD; slot = slot + 1)
      if (slots[1 + slot][88] !== 1'b0) begin
        $display("ERROR slot %0d of %0s is not a bubble, but the engine cannot take it", slot,
                 VECTORS);
        $display("UNIT FAIL");
        $fatal(1);
      end

    llr_scale = slots[1][71:64];
    repeat (4) @(posedge clk);
    #0.5 clear = 0;

    last_edge = slot_total - 1 + OUTPUT_LOADED;
    for (edge_number = 1; edge_number <= last_edge; edge_number = edge_number + 1) begin

      // Slot edge + 4
      slot = edge_number + INPUT_LEAD;
      word = (slot < slot_total) ? slots[1 + slot] : 96'd0;
      in_valid = word[88];
      in_seg_start = word[89];
      in_symbol = word[87:72];

      // Each window's scale is driven over the 32 edges around its load
      scale_window = (edge_number < SCALE_DRIVEN) ? 0 : (edge_number - SCALE_DRIVEN) / WINDOW;
      if (scale_window < window_total)
        llr_scale = slots[1 + scale_window * WINDOW][71:64];

      @(posedge clk);
      #0.5;

      // Warm-up result, held from its load until the next one
      window = (edge_number < WARMUP_KEPT) ? -1 : (edge_number - WARMUP_KEPT) / WINDOW;
      if (window < window_total) begin
        expected_metric = (window < 0) ? 48'd0 : slots[1 + window * WINDOW][47:0];
        if (warmup_window_metric !== expected_metric) begin
          window_mismatches = window_mismatches + 1;
          if (window != failed_window) begin
            failed_window = window;
            windows_failed = windows_failed + 1;
            fail(edge_number, $sformatf("warm-up window metric %h, model %h (window %0d)",
                                        warmup_window_metric, expected_metric, window));
          end
        end
        window_cycles_checked = window_cycles_checked + 1;
        if (window >= 0 && edge_number == WARMUP_KEPT + window * WINDOW)
          windows_checked = windows_checked + 1;
      end

      // LLRs of slot edge - 139
      slot = edge_number - OUTPUT_LOADED;
      word = (slot >= 0) ? slots[1 + slot] : 96'd0;
      if (word[88]) begin
        if (out_valid !== 1'b1 || out_llr !== word[63:52] || out_saturated !== word[49:48]) begin
          llrs_failed = llrs_failed + 1;
          fail(edge_number, $sformatf({"slot %0d: valid %b LLRs %h saturated %b, ",
                                       "model LLRs %h saturated %b"}, slot, out_valid, out_llr,
                                      out_saturated, word[63:52], word[49:48]));
        end
        llrs_checked = llrs_checked + 1;
      end else begin
        if (out_valid !== 1'b0 || out_llr !== 12'd0 || out_saturated !== 2'b00) begin
          llrs_failed = llrs_failed + 1;
          fail(edge_number, $sformatf("slot %0d: valid %b LLRs %h saturated %b in a bubble",
                                      slot, out_valid, out_llr, out_saturated));
        end
        bubbles_checked = bubbles_checked + 1;
      end
    end

    $display({"INFO %0d warm-up window results compared in %0d cycles, %0d LLR pairs and ",
              "%0d empty output slots"}, windows_checked, window_cycles_checked, llrs_checked,
             bubbles_checked);
    if (errors > 0)
      $display("INFO %0d windows (%0d cycles) and %0d output slots differ from the model",
               windows_failed, window_mismatches, llrs_failed);
    if (errors == 0 && windows_checked == window_total && llrs_checked == symbol_total
        && symbol_total > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
