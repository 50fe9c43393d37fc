`timescale 1ns/1ps

// Unit test of msdd_forward: the stored alpha of every slot against the reference model
module msdd_forward_tb;

  localparam integer SLOTS_MAX = 16384;
  localparam integer MAX_ERRORS = 10;
  localparam string VECTORS = "tests/cases/forward.hex";

  reg clk;
  reg clear;
  reg [79:0] slots [0:SLOTS_MAX];
  integer slot_total;
  integer errors;
  integer checked;
  integer starts_checked;
  integer bubbles_checked;
  integer file;

  reg in_valid;
  reg in_seg_start;
  reg [9:0] in_corr_i;
  reg [9:0] in_corr_q;
  wire [47:0] store_metric;

  msdd_forward dut (
    .clk(clk),
    .clear(clear),
    .in_valid(in_valid),
    .in_seg_start(in_seg_start),
    .in_corr_i(in_corr_i),
    .in_corr_q(in_corr_q),
    .store_metric(store_metric)
  );

  initial begin
    clk = 0;
    forever #1 clk = !clk;
  end

  integer slot;
  reg [79:0] word;

  initial begin
    errors = 0;
    checked = 0;
    starts_checked = 0;
    bubbles_checked = 0;
    clear = 1;
    in_valid = 0;
    in_seg_start = 0;
    in_corr_i = 0;
    in_corr_q = 0;

    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", VECTORS);
      $display("UNIT FAIL");
      $fatal(1);
    end
    $fclose(file);
    slots[0] = 0;
    $readmemh(VECTORS, slots);
    slot_total = slots[0][31:0];
    if (slot_total <= 0 || slot_total > SLOTS_MAX) begin
      $display("ERROR no slots in %0s", VECTORS);
      $display("UNIT FAIL");
      $fatal(1);
    end

    repeat (4) @(posedge clk);
    #0.5 clear = 0;

    // The alpha before a slot is in store_metric after the edge that samples the slot
    for (slot = 0; slot < slot_total; slot = slot + 1) begin
      word = slots[1 + slot];
      in_valid = word[72];
      in_seg_start = word[73];
      in_corr_i = word[69:60];
      in_corr_q = word[57:48];

      @(posedge clk);
      #0.5;

      if (store_metric !== word[47:0]) begin
        errors = errors + 1;
        if (errors <= MAX_ERRORS)
          $display("ERROR slot %0d (%0s): stored %h, model %h", slot,
                   !word[72] ? "bubble" : word[73] ? "segment start" : "symbol",
                   store_metric, word[47:0]);
      end
      checked = checked + 1;
      if (word[72] && word[73])
        starts_checked = starts_checked + 1;
      if (!word[72])
        bubbles_checked = bubbles_checked + 1;
    end

    $display("INFO %0d stored alpha words compared, %0d at segment starts and %0d in bubbles",
             checked, starts_checked, bubbles_checked);
    if (errors > 0)
      $display("INFO %0d slots differ from the model", errors);
    if (errors == 0 && checked == slot_total && starts_checked > 0 && bubbles_checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
