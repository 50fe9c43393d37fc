// Three msdd_slice instances on one configuration ring, served by a ring host at both ends
`timescale 1ns/1ps

module msdd_ring_chain_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam integer SLICES = 3;
  localparam integer MAX_FRAMES = 256;
  localparam integer MAX_LENGTH = 6;
  localparam integer LOG_SIZE = 2048;
  localparam integer REPORTED_FAILURES = 20;

  // One check per forwarded byte on each of the three links, and six per settle
  localparam integer EXPECTED_CHECKS = 1209;

  // The ring clock starts 3.303 ns late. Ring edges then sit at an odd picosecond offset to the
  // 1.176 ns core grid (gcd of the periods is 8 ps), so no two edges of the clocks ever coincide.
  localparam real RING_OFFSET = 3.303;

  localparam [6:0] CONTROL = 7'h00;
  localparam [6:0] LLR_SCALE = 7'h01;
  localparam [6:0] STATUS = 7'h02;
  localparam [6:0] SNAPSHOT = 7'h03;
  localparam [6:0] SYMBOL_COUNT = 7'h04;
  localparam [6:0] LAST_COUNTER = 7'h0c;

  // Data byte of a read frame, chosen unlike any register value the test writes
  localparam [7:0] FILLER = 8'hc3;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         host_strobe = 1'b0;
  reg  [7:0]  host_data = 8'h00;

  // Link 0 is the host's output, link k + 1 the output of slice k
  wire [8*(SLICES+1)-1:0] link_data;
  wire [SLICES:0]         link_strobe;

  assign link_data[7:0] = host_data;
  assign link_strobe[0] = host_strobe;

  genvar slice;
  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : chain
      wire         llr_valid;
      wire [47:0]  llr_data;
      wire         pt_out_valid;
      wire [287:0] pt_out_data;
      wire [7:0]   scan_out;

      msdd_slice dut (
        .clk(clk),
        .rst_n(rst_n),
        .eq_valid(1'b0),
        .eq_seg_start(4'h0),
        .eq_data(64'h0),
        .llr_valid(llr_valid),
        .llr_data(llr_data),
        .pt_in_valid(1'b0),
        .pt_in_data(288'h0),
        .pt_out_valid(pt_out_valid),
        .pt_out_data(pt_out_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_data(link_data[8*slice +: 8]),
        .ring_in_strobe(link_strobe[slice]),
        .ring_out_data(link_data[8*(slice+1) +: 8]),
        .ring_out_strobe(link_strobe[slice+1]),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
      );
    end
  endgenerate

  // Clocks
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Checks
  integer checks = 0;
  integer failures = 0;

  task check(input ok, input string what);
    begin
      checks = checks + 1;
      if (ok !== 1'b1) begin
        failures = failures + 1;
        if (failures <= REPORTED_FAILURES)
          $display("check failed: %s", what);
      end
    end
  endtask

  // Ring edges are numbered from the first. A byte the host drives after edge n - 1 is
  // sampled by slice 0 at edge n, and by the host at the chain's output at edge n + 3.
  integer ring_edge = 0;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // Link monitor
  reg     watching = 1'b0;
  integer logged [1:SLICES];
  integer consumed [1:SLICES];
  integer idle_errors [1:SLICES];
  integer log_edge [1:SLICES][0:LOG_SIZE-1];
  reg [7:0] log_byte [1:SLICES][0:LOG_SIZE-1];

  initial begin
    for (int link = 1; link <= SLICES; link++) begin
      logged[link] = 0;
      consumed[link] = 0;
      idle_errors[link] = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (watching) begin
      for (int link = 1; link <= SLICES; link++) begin
        if (link_strobe[link] === 1'b1) begin
          if (logged[link] < LOG_SIZE) begin
            log_edge[link][logged[link]] = ring_edge;
            log_byte[link][logged[link]] = link_data[8*link +: 8];
          end
          logged[link] = logged[link] + 1;
        end else if (link_strobe[link] !== 1'b0 || link_data[8*link +: 8] !== 8'h00) begin
          idle_errors[link] = idle_errors[link] + 1;
          if (idle_errors[link] <= 3)
            $display("slice %0d output at edge %0d: strobe %b data %h outside a byte",
                     link - 1, ring_edge, link_strobe[link], link_data[8*link +: 8]);
        end
      end
    end
  end

  // Register model of each slice. No symbol ever enters, so the counter copies stay zero.
  reg       enable_model [0:SLICES-1];
  reg [7:0] scale_model [0:SLICES-1];
  reg       busy_model [0:SLICES-1];

  task reset_model;
    begin
      for (int target = 0; target < SLICES; target++) begin
        enable_model[target] = 1'b0;
        scale_model[target] = 8'h40;
        busy_model[target] = 1'b0;
      end
    end
  endtask

  function [7:0] register_value(input integer target, input [6:0] address);
    case (address)
      CONTROL:   register_value = {7'd0, enable_model[target]};
      LLR_SCALE: register_value = scale_model[target];
      STATUS:    register_value = {7'd0, busy_model[target]};
      default:   register_value = 8'h00;
    endcase
  endfunction

  // Host
  reg [7:0] frame_in [0:MAX_LENGTH-1];
  integer   frames = 0;
  integer   frames_checked = 0;
  integer   frame_start [0:MAX_FRAMES-1];
  integer   frame_length [0:MAX_FRAMES-1];
  reg [7:0] frame_sent [0:MAX_FRAMES-1][0:MAX_LENGTH-1];
  reg [7:0] frame_expect [0:MAX_FRAMES-1][1:SLICES][0:MAX_LENGTH-1];

  task drive(input strobe, input [7:0] data);
    begin
      @(posedge ring_clk);
      #1.0;
      host_strobe = strobe;
      host_data = data;
    end
  endtask

  task send(input integer length);
    integer   hop;
    reg       write;
    reg [6:0] address;
    begin
      hop = frame_in[0];
      write = frame_in[1][7];
      address = frame_in[1][6:0];

      // Bytes expected on each link, from the model before this frame acts
      for (int link = 1; link <= SLICES; link++) begin
        for (int position = 0; position < length; position++) begin
          if (position == 0)
            frame_expect[frames][link][position] = frame_in[0] - link[7:0];
          else if (position == 2 && !write && hop < link)
            frame_expect[frames][link][position] = register_value(hop, address);
          else
            frame_expect[frames][link][position] = frame_in[position];
        end
      end

      for (int position = 0; position < length; position++) begin
        frame_sent[frames][position] = frame_in[position];
        drive(1'b1, frame_in[position]);
        if (position == 0)
          frame_start[frames] = ring_edge;
      end
      drive(1'b0, 8'h00);
      frame_length[frames] = length;
      frames = frames + 1;

      // Only a frame of exactly three bytes writes
      if (length == 3 && write && hop < SLICES) begin
        case (address)
          CONTROL:   enable_model[hop] = frame_in[2][0];
          LLR_SCALE: scale_model[hop] = frame_in[2];
          SNAPSHOT:  busy_model[hop] = 1'b1;
          default:   ;
        endcase
      end
    end
  endtask

  task write_register(input [7:0] hop, input [6:0] address, input [7:0] value);
    begin
      frame_in[0] = hop;
      frame_in[1] = {1'b1, address};
      frame_in[2] = value;
      send(3);
    end
  endtask

  task read_frame(input [7:0] hop, input [6:0] address, input [7:0] data);
    begin
      frame_in[0] = hop;
      frame_in[1] = {1'b0, address};
      frame_in[2] = data;
      send(3);
    end
  endtask

  task read_register(input [7:0] hop, input [6:0] address);
    read_frame(hop, address, FILLER);
  endtask

  task read_all(input [6:0] address);
    begin
      for (int hop = 0; hop < SLICES; hop++)
        read_register(hop[7:0], address);
    end
  endtask

  // Wait for the last frame to leave the chain, then match every link's bytes to the frames
  task settle(input string step);
    integer expected_edge;
    integer stray;
    reg [7:0] expected;
    begin
      repeat (SLICES + 2) @(posedge ring_clk);
      #1.0;
      for (int link = 1; link <= SLICES; link++) begin
        stray = 0;
        for (int frame = frames_checked; frame < frames; frame++) begin
          for (int position = 0; position < frame_length[frame]; position++) begin
            expected_edge = frame_start[frame] + position + link;
            expected = frame_expect[frame][link][position];
            while (consumed[link] < logged[link] && log_edge[link][consumed[link]] < expected_edge) begin
              $display("%s: slice %0d output: stray byte %h at edge %0d", step, link - 1,
                       log_byte[link][consumed[link]], log_edge[link][consumed[link]]);
              stray = stray + 1;
              consumed[link] = consumed[link] + 1;
            end
            if (consumed[link] < logged[link] && log_edge[link][consumed[link]] == expected_edge) begin
              check(log_byte[link][consumed[link]] === expected,
                    $sformatf("%s: frame %0d (%h %h %h) slice %0d output byte %0d at edge %0d: expected %h, got %h",
                              step, frame, frame_sent[frame][0], frame_sent[frame][1], frame_sent[frame][2],
                              link - 1, position, expected_edge, expected, log_byte[link][consumed[link]]));
              consumed[link] = consumed[link] + 1;
            end else begin
              check(1'b0, $sformatf("%s: frame %0d (%h %h %h) slice %0d output byte %0d: nothing at edge %0d",
                                    step, frame, frame_sent[frame][0], frame_sent[frame][1], frame_sent[frame][2],
                                    link - 1, position, expected_edge));
            end
          end
        end
        while (consumed[link] < logged[link]) begin
          $display("%s: slice %0d output: stray byte %h at edge %0d", step, link - 1,
                   log_byte[link][consumed[link]], log_edge[link][consumed[link]]);
          stray = stray + 1;
          consumed[link] = consumed[link] + 1;
        end
        check(stray == 0, $sformatf("%s: slice %0d output: %0d bytes outside the frames", step, link - 1, stray));
        check(idle_errors[link] == 0, $sformatf("%s: slice %0d output: %0d idle cycles with data or unknown strobe",
                                                 step, link - 1, idle_errors[link]));
        idle_errors[link] = 0;
      end
      frames_checked = frames;
    end
  endtask

  // Stop a hung run
  initial begin
    #100000;
    $display("timeout at %0t", $time);
    $display("RING CHAIN FAIL");
    $finish(0);
  end

  // Sequence
  initial begin
    reset_model;

    // Core reset of the minimum four clk cycles, from time zero
    fork
      begin
        repeat (4) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join_none

    // Ring reset sampled low at edges 0 to 3. A frame starts inside it and its tail goes on
    // past the release, so edges 6 to 8 carry what looks like a write of LLR_SCALE to slice 0.
    // Edge 6 is the first running edge, but the strobe was high at edge 5, the second edge
    // that samples the reset high, so the tail must be dropped.
    drive(1'b0, 8'h00);
    drive(1'b1, 8'h00);
    drive(1'b1, 8'h81);

    // Outputs hold their reset values from here, one edge after the third low sample
    watching = 1'b1;
    drive(1'b1, 8'h11);
    ring_rst_n = 1'b1;
    drive(1'b1, 8'h00);
    drive(1'b1, 8'h00);
    drive(1'b1, 8'h81);
    drive(1'b1, 8'h5a);
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    settle("start reset");

    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("reset values");

    // Own scale per slice
    write_register(8'd0, LLR_SCALE, 8'h21);
    write_register(8'd1, LLR_SCALE, 8'h52);
    write_register(8'd2, LLR_SCALE, 8'h93);
    read_all(LLR_SCALE);
    read_register(8'd2, LLR_SCALE);
    read_register(8'd1, LLR_SCALE);
    read_register(8'd0, LLR_SCALE);
    write_register(8'd1, LLR_SCALE, 8'he7);
    read_register(8'd1, LLR_SCALE);
    read_register(8'd0, LLR_SCALE);
    read_register(8'd2, LLR_SCALE);
    settle("scale per slice");

    // Frames addressed past the chain
    read_frame(8'd3, LLR_SCALE, 8'ha5);
    read_frame(8'd255, CONTROL, 8'h3c);
    read_frame(8'd128, LLR_SCALE, 8'h00);
    write_register(8'd3, LLR_SCALE, 8'h0f);
    write_register(8'd255, LLR_SCALE, 8'hf0);
    write_register(8'd128, LLR_SCALE, 8'h77);
    write_register(8'd254, LLR_SCALE, 8'h55);
    write_register(8'd3, CONTROL, 8'h01);
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("past the chain");

    // Enable per slice. Bits 7:1 of CONTROL are read-only.
    write_register(8'd0, CONTROL, 8'h01);
    write_register(8'd1, CONTROL, 8'hff);
    write_register(8'd2, CONTROL, 8'hfe);
    read_all(CONTROL);
    write_register(8'd2, CONTROL, 8'h01);
    write_register(8'd0, CONTROL, 8'h00);
    read_all(CONTROL);
    read_all(LLR_SCALE);
    settle("enable per slice");

    // Unmapped and read-only addresses on the middle slice
    read_register(8'd1, 7'h0d);
    read_register(8'd1, 7'h55);
    read_register(8'd1, 7'h7f);
    write_register(8'd1, 7'h0d, 8'hab);
    write_register(8'd1, 7'h7f, 8'h12);
    write_register(8'd1, STATUS, 8'hff);
    read_register(8'd1, 7'h0d);
    read_register(8'd1, 7'h7f);
    read_register(8'd1, STATUS);
    read_register(8'd1, SNAPSHOT);
    for (int address = SYMBOL_COUNT; address <= LAST_COUNTER; address++)
      read_register(8'd1, address[6:0]);
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("middle slice map");

    // Snapshot in the middle slice. The read right after the command finds SNAPSHOT_BUSY
    // still set, since its clearing needs a handshake round trip through two synchronizers.
    write_register(8'd1, SNAPSHOT, 8'h5a);
    read_register(8'd1, STATUS);
    read_register(8'd0, STATUS);
    read_register(8'd2, STATUS);
    repeat (100) @(posedge ring_clk);
    busy_model[1] = 1'b0;
    read_register(8'd1, STATUS);
    for (int address = SYMBOL_COUNT; address <= LAST_COUNTER; address++)
      read_register(8'd1, address[6:0]);
    settle("snapshot");

    // Short and long frames
    frame_in[0] = 8'h00;
    send(1);
    frame_in[0] = 8'h01; frame_in[1] = 8'h81;
    send(2);
    frame_in[0] = 8'h00; frame_in[1] = 8'h81;
    send(2);
    frame_in[0] = 8'h02; frame_in[1] = 8'h81; frame_in[2] = 8'h44; frame_in[3] = 8'h99;
    send(4);
    frame_in[0] = 8'h01; frame_in[1] = 8'h01; frame_in[2] = FILLER; frame_in[3] = 8'h5a;
    send(4);
    frame_in[0] = 8'h00; frame_in[1] = 8'h00; frame_in[2] = FILLER; frame_in[3] = 8'h11; frame_in[4] = 8'h22;
    send(5);
    frame_in[0] = 8'h00; frame_in[1] = 8'h81; frame_in[2] = 8'h66; frame_in[3] = 8'h66;
    frame_in[4] = 8'h66; frame_in[5] = 8'h66;
    send(6);
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("broken frames");

    // Core reset alone, with frames served during it
    fork
      begin
        #3.7;
        rst_n = 1'b0;
        repeat (400) @(posedge clk);
        #0.45;
        rst_n = 1'b1;
      end
      begin
        write_register(8'd2, LLR_SCALE, 8'h0a);
        write_register(8'd0, CONTROL, 8'h01);
        read_all(LLR_SCALE);
        read_all(CONTROL);
      end
    join
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("core reset");

    // Ring reset sampled low at four edges. A byte at the first high edge is lost, the strobe
    // is low at the second, and a frame starting at the first running edge is taken.
    drive(1'b0, 8'h00);
    ring_rst_n = 1'b0;
    reset_model;
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    drive(1'b1, 8'h00);
    ring_rst_n = 1'b1;
    drive(1'b0, 8'h00);
    write_register(8'd1, LLR_SCALE, 8'h5c);
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("ring reset, idle at second edge");

    // Ring reset with the strobe low only at the first high edge. The bytes from the first
    // running edge on are the tail of a frame and are dropped, and one idle cycle after them
    // the next frame is taken.
    drive(1'b0, 8'h00);
    ring_rst_n = 1'b0;
    reset_model;
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    drive(1'b0, 8'h00);
    ring_rst_n = 1'b1;
    drive(1'b1, 8'h00);
    drive(1'b1, 8'h00);
    drive(1'b1, 8'h81);
    drive(1'b1, 8'h6d);
    drive(1'b0, 8'h00);
    read_all(LLR_SCALE);
    read_all(CONTROL);
    settle("ring reset, busy at second edge");

    // Verdict
    $display("%0d checks, %0d failed, %0d expected", checks, failures, EXPECTED_CHECKS);
    if (failures == 0 && checks >= EXPECTED_CHECKS)
      $display("RING CHAIN PASS");
    else
      $display("RING CHAIN FAIL");
    $finish(0);
  end

endmodule
