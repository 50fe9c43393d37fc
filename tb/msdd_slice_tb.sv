`timescale 1ns/1ps

// Self-checking top-level testbench of msdd_slice
module msdd_slice_tb;

  // Latency from eq_* to llr_*, as set in Sumotori-MSDD slice specification, section Window
  // schedule and latency
  localparam integer L = 144;

  localparam integer CORRELATION_LIMIT = 511;
  localparam integer LLR_LIMIT = 31;
  localparam integer SCALE_RESET = 8'h40;
  localparam integer CORE_RESET_MIN = 4;
  localparam integer RING_RESET_MIN = 4;

  localparam real START_BOUND_NS = 1000.0;
  localparam real SWITCH_BOUND_NS = 200.0;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real SEQUENCE_DELAY_NS = 0.1;

  // An odd number of picoseconds keeps every ring edge and drive time off the core ones
  localparam real RING_OFFSET_NS = 3.301;

  localparam integer SLOTS_MAX = 4096;
  localparam integer RECORDS = 512;
  localparam integer COUNT_DEPTH = 8192;
  localparam integer SCALE_TABLE_MAX = 2048;
  localparam integer MAX_ERRORS = 12;

  localparam [6:0] ADDR_CONTROL = 7'h00;
  localparam [6:0] ADDR_SCALE = 7'h01;
  localparam [6:0] ADDR_STATUS = 7'h02;
  localparam [6:0] ADDR_SNAPSHOT = 7'h03;
  localparam [6:0] ADDR_SYMBOLS = 7'h04;
  localparam [6:0] ADDR_SATURATIONS = 7'h09;
  localparam [6:0] ADDR_LAST = 7'h0C;

  localparam [1:0] CLASS_NONE = 2'd0;
  localparam [1:0] CLASS_START = 2'd1;
  localparam [1:0] CLASS_RUN = 2'd2;
  localparam [1:0] CLASS_EARLY = 2'd3;

  // Ports
  reg clk;
  reg rst_n;
  reg eq_valid;
  reg [3:0] eq_seg_start;
  reg [63:0] eq_data;
  wire llr_valid;
  wire [47:0] llr_data;
  reg pt_in_valid;
  reg [287:0] pt_in_data;
  wire pt_out_valid;
  wire [287:0] pt_out_data;
  reg ring_clk;
  reg ring_rst_n;
  reg [7:0] ring_in_data;
  reg ring_in_strobe;
  wire [7:0] ring_out_data;
  wire ring_out_strobe;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  msdd_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eq_valid       (eq_valid),
    .eq_seg_start   (eq_seg_start),
    .eq_data        (eq_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_strobe (ring_in_strobe),
    .ring_out_data  (ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name;
  integer seed;
  real period_ns;
  real ring_period_ns;
  integer errors;
  reg finished;

  // Vectors, and the reference length N that they were made for
  reg [231:0] slots [0:SLOTS_MAX];
  integer slot_total;
  integer reference_length;
  integer shift;
  reg [35:0] scale_table [0:SCALE_TABLE_MAX];

  // Random source (xorshift64)
  reg [63:0] random_state;

  // Core side
  integer core_edge;
  reg core_judged;
  integer core_reset_request;
  integer core_reset_left;
  integer core_reset_first;
  integer core_reset_length;
  reg core_held;

  // Equalizer traffic
  reg traffic_on;
  integer play_index;
  integer play_left;
  integer extra_bubbles;
  integer symbols_played;

  // Per-edge input records and per-symbol history
  reg record_valid [0:RECORDS-1];
  reg [1:0] record_class [0:RECORDS-1];
  integer record_generation [0:RECORDS-1];
  integer record_symbol [0:RECORDS-1];
  reg [231:0] history_word [0:RECORDS-1];
  integer history_i [0:4*RECORDS-1];
  integer history_q [0:4*RECORDS-1];
  longint history_sum_i [0:4*RECORDS-1];
  longint history_sum_q [0:4*RECORDS-1];

  // Engine expectation
  integer run_generation;
  reg run_on;
  real start_deadline_ns;
  real start_request_ns;
  integer reset_end_edge;
  integer start_earliest_edge;
  integer stop_generation;
  real stop_begin_ns;
  real stop_end_ns;
  reg stop_open;
  reg epoch_active;
  integer epoch_generation;
  integer last_epoch_generation;
  integer epoch_first_symbol;
  integer epochs;

  // Scale expectation
  integer scale_list [0:7];
  integer scale_count;
  integer scale_pos;
  real scale_window_end_ns;

  // Scale writes around a core reset
  integer restart_old_scale;
  integer restart_new_scale;
  integer restart_distinct;
  integer restarts_closed_new;
  integer restarts_closed_old;

  // LLR counts
  longint symbol_count;
  longint saturation_low;
  longint saturation_high;
  longint counted_symbols [0:COUNT_DEPTH-1];
  longint counted_saturation_low [0:COUNT_DEPTH-1];
  longint counted_saturation_high [0:COUNT_DEPTH-1];
  integer llr_cycles;
  integer llr_model_checked;
  integer llr_bench_checked;
  integer first_llr_edge;
  integer last_llr_edge;
  integer span_llr_cycles;
  reg span_on;

  // Latency measured by order, for runs where nothing is dropped
  integer order_edges [0:RECORDS-1];
  integer order_head;
  integer order_tail;
  reg order_on;
  integer latency_max;

  // Pass-through
  reg pt_on;
  integer pt_force_from;
  integer pt_force_to;
  reg [287:0] pt_queue_data [0:15];
  integer pt_queue_edge [0:15];
  integer pt_head;
  integer pt_tail;
  reg pt_passed;
  reg [287:0] pt_last;
  reg pt_alternate_on;
  reg [287:0] pt_alternate;
  integer pt_words;
  integer pt_delay_min;
  integer pt_delay_max;
  reg pt_previous_valid;
  reg [287:0] pt_previous_data;

  // Ring side
  integer ring_edge;
  reg ring_judged;
  integer ring_reset_request;
  integer ring_reset_left;
  integer ring_reset_first;
  integer ring_reset_length;
  reg [7:0] tx_bytes [0:15];
  integer tx_length;
  integer tx_position;
  integer tx_start_edge;
  reg tx_busy;
  reg expect_strobe;
  reg [7:0] expect_data;
  reg expect_known;
  reg parser_ready;
  reg parser_in_frame;
  integer parser_position;
  reg [7:0] parser_hop;
  reg [7:0] parser_command;
  reg [7:0] parser_data;
  real parser_data_ns;
  reg reg_enable;
  reg [7:0] reg_scale;
  reg counters_cleared;
  reg [7:0] read_value;
  reg read_done;
  integer frames_seen;
  integer snapshot_command_edge;

  // Previous snapshot, for reads while busy
  reg [71:0] snapshot_previous;

  // Bit differences of the symbol being checked, the right bit of lane j at 2j, the left at 2j + 1
  integer differences [0:7];

  // Utilities

  function automatic [63:0] next_random();
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      next_random = random_state;
    end
  endfunction

  task automatic fail(input string message);
    begin
      if (finished)
        return;
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("ERROR %0.3f ns core edge %0d ring edge %0d: %s", $realtime, core_edge, ring_edge,
                 message);
      if (errors == MAX_ERRORS)
        finish_run();
    end
  endtask

  task automatic finish_run;
    begin
      if (!finished) begin
        finished = 1;
        if (errors == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end

      // $finish takes effect at the end of the time step, so hold the caller here
      wait (!finished);
    end
  endtask

  task automatic core_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  task automatic ring_cycles(input integer count);
    begin
      repeat (count) @(posedge ring_clk);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  task automatic wait_ns(input real delay);
    begin
      #(delay);
      @(posedge clk);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  // Bench arithmetic, used to check LLRs whose value depends on when the engines started

  task automatic rotate(input integer i, input integer q, output integer ri, output integer rq);
    begin
      if (i >= 0 && q >= 0) begin
        ri = i;
        rq = q;
      end else if (i < 0 && q >= 0) begin
        ri = q;
        rq = -i;
      end else if (i < 0) begin
        ri = -i;
        rq = -q;
      end else begin
        ri = -q;
        rq = i;
      end
    end
  endtask

  function automatic integer limit(input integer value, input integer bound);
    begin
      if (value > bound)
        limit = bound;
      else if (value < -bound)
        limit = -bound;
      else
        limit = value;
    end
  endfunction

  // Cycles after the end of a core reset in which no symbol can be taken. The request rises at
  // the first running edge, and the copy needs the acknowledge seen high at a later edge, so the
  // engines take nothing up to the next edge. A reset long enough for the ring to see the
  // request low and drop its acknowledge leaves the handshake idle, and then the new request
  // must also pass the ring's synchronizer, which takes at least two ring cycles.
  function automatic integer earliest_cycles(input integer reset_length);
    begin
      if (reset_length * period_ns > 3.0 * ring_period_ns + 4.0 * period_ns)
        earliest_cycles = $rtoi(2.0 * ring_period_ns / period_ns);
      else
        earliest_cycles = 1;
    end
  endfunction

  // Running sums of the rotated symbols give any reference in two reads
  task automatic remember_symbol(input integer symbol_number, input reg [63:0] data);
    integer lane;
    integer here;
    integer previous_slot;
    integer ri;
    integer rq;
    reg [7:0] part;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        here = 4 * (symbol_number & (RECORDS - 1)) + lane;
        previous_slot = 4 * ((symbol_number - 1) & (RECORDS - 1)) + lane;
        part = data[16 * lane + 8 +: 8];
        history_i[here] = $signed(part);
        part = data[16 * lane +: 8];
        history_q[here] = $signed(part);
        rotate(history_i[here], history_q[here], ri, rq);
        history_sum_i[here] = history_sum_i[previous_slot] + ri;
        history_sum_q[here] = history_sum_q[previous_slot] + rq;
      end
    end
  endtask

  task automatic correlate(input integer lane, input integer symbol_number, input integer depth,
                           output integer c_i, output integer c_q);
    integer here;
    integer last;
    integer first;
    integer ref_i;
    integer ref_q;
    begin
      here = 4 * (symbol_number & (RECORDS - 1)) + lane;
      last = 4 * ((symbol_number - 1) & (RECORDS - 1)) + lane;
      first = 4 * ((symbol_number - 1 - depth) & (RECORDS - 1)) + lane;
      ref_i = history_sum_i[last] - history_sum_i[first];
      ref_q = history_sum_q[last] - history_sum_q[first];
      c_i = limit((history_i[here] * ref_i + history_q[here] * ref_q + (1 << (shift - 1))) >>> shift,
                  CORRELATION_LIMIT);
      c_q = limit((history_q[here] * ref_i - history_i[here] * ref_q + (1 << (shift - 1))) >>> shift,
                  CORRELATION_LIMIT);
    end
  endtask

  task automatic bench_differences(input integer lane, input integer symbol_number,
                                   input integer distance, output integer left,
                                   output integer right);
    integer metric [0:3];
    integer alpha [0:3];
    integer c_i;
    integer c_q;
    integer p_i;
    integer p_q;
    integer previous;
    integer state;
    integer d;
    integer sigma;
    integer best [0:3];
    integer k;
    begin
      correlate(lane, symbol_number, (distance > reference_length) ? reference_length : distance,
                c_i, c_q);
      metric[0] = c_i;
      metric[1] = c_q;
      metric[2] = -c_i;
      metric[3] = -c_q;
      if (distance == 0) begin
        for (k = 0; k < 4; k = k + 1)
          alpha[k] = 0;
      end else begin
        correlate(lane, symbol_number - 1,
                  (distance - 1 > reference_length) ? reference_length : distance - 1, p_i, p_q);
        alpha[0] = 0;
        alpha[1] = p_q - p_i;
        alpha[2] = -2 * p_i;
        alpha[3] = -p_q - p_i;
      end

      // Largest sums with the left bit at 0 and 1, then with the right bit at 0 and 1
      for (k = 0; k < 4; k = k + 1)
        best[k] = -100000;
      for (previous = 0; previous < 4; previous = previous + 1)
        for (state = 0; state < 4; state = state + 1) begin
          d = (state - previous + 4) % 4;
          sigma = alpha[previous] + metric[state];
          if (d >= 2) begin
            if (sigma > best[1]) best[1] = sigma;
          end else begin
            if (sigma > best[0]) best[0] = sigma;
          end
          if (d == 1 || d == 2) begin
            if (sigma > best[3]) best[3] = sigma;
          end else begin
            if (sigma > best[2]) best[2] = sigma;
          end
        end
      left = best[0] - best[1];
      right = best[2] - best[3];
    end
  endtask

  task automatic scale_llr(input integer difference, input integer scale, output integer llr,
                           output integer saturated);
    integer product;
    integer magnitude;
    begin
      product = difference * scale;
      magnitude = ((product < 0 ? -product : product) + 512) / 1024;
      saturated = magnitude > LLR_LIMIT;
      if (magnitude > LLR_LIMIT)
        magnitude = LLR_LIMIT;
      llr = product < 0 ? -magnitude : magnitude;
    end
  endtask

  // Expected LLR word at one scale, and the number of saturated LLRs in it
  task automatic llr_word(input integer scale, output reg [47:0] word, output integer saturated);
    integer k;
    integer llr;
    integer flag;
    reg [5:0] field;
    begin
      word = 48'd0;
      saturated = 0;
      for (k = 0; k < 8; k = k + 1) begin
        scale_llr(differences[k], scale, llr, flag);
        field = llr[5:0];
        word[6 * k +: 6] = field;
        saturated = saturated + flag;
      end
    end
  endtask

  // Engine expectation events

  task automatic start_engines(input real deadline_ns);
    begin
      run_generation = run_generation + 1;
      run_on = 1;
      start_deadline_ns = deadline_ns;
    end
  endtask

  task automatic stop_engines(input real begin_ns, input real end_ns);
    begin
      if (stop_open && $realtime <= stop_end_ns && stop_generation == run_generation) begin
        if (end_ns > stop_end_ns)
          stop_end_ns = end_ns;
      end else begin
        stop_begin_ns = begin_ns;
        stop_end_ns = end_ns;
      end
      stop_generation = run_generation;
      stop_open = 1;
      run_on = 0;
    end
  endtask

  task automatic scale_event(input integer value, input real end_ns);
    begin
      if ($realtime > scale_window_end_ns) begin
        scale_list[0] = scale_list[scale_count - 1];
        scale_count = 1;
        scale_pos = 0;
      end
      if (scale_count < 8) begin
        scale_list[scale_count] = value;
        scale_count = scale_count + 1;
      end else begin
        fail("bench: too many scale changes within one window");
      end
      scale_window_end_ns = end_ns;
    end
  endtask

  task automatic enable_event(input integer value, input real data_ns);
    begin
      if (!core_held) begin
        if (value)
          start_engines(data_ns + START_BOUND_NS);
        else
          stop_engines(data_ns, data_ns + SWITCH_BOUND_NS);
      end
    end
  endtask

  // Input class of a symbol presented now
  task automatic classify(output reg [1:0] symbol_class, output integer generation);
    begin
      generation = run_generation;
      if (core_held)
        symbol_class = CLASS_NONE;
      else if (core_edge <= start_earliest_edge)
        symbol_class = CLASS_EARLY;
      else if (run_on)
        symbol_class = ($realtime > start_deadline_ns) ? CLASS_RUN : CLASS_START;
      else if (stop_open && stop_generation == run_generation && $realtime <= stop_end_ns)
        symbol_class = CLASS_RUN;
      else
        symbol_class = CLASS_NONE;
    end
  endtask

  // Core outputs at one edge

  task automatic check_llr(input integer edge_number);
    integer t;
    integer index;
    reg valid;
    reg [1:0] symbol_class;
    integer generation;
    integer symbol_number;
    reg [231:0] word;
    integer lane;
    integer distance;
    integer file_distance;
    integer left;
    integer right;
    integer file_left;
    integer file_right;
    reg [47:0] expected;
    integer saturated;
    integer j;
    integer chosen;
    integer low;
    integer high;
    reg [15:0] field;
    reg starts;
    begin
      t = edge_number - L;
      index = t & (RECORDS - 1);
      valid = (t > 0) ? record_valid[index] : 1'b0;
      symbol_class = record_class[index];
      generation = record_generation[index];
      symbol_number = record_symbol[index];

      if (!llr_valid && llr_data !== 48'd0)
        fail($sformatf("llr_data %h while llr_valid is low", llr_data));

      // Stop windows that have closed end the epoch
      if (epoch_active && stop_open && epoch_generation <= stop_generation && $realtime > stop_end_ns)
        epoch_active = 0;

      if (llr_valid) begin
        starts = !epoch_active || generation != epoch_generation;
        if (!valid) begin
          fail($sformatf("llr_valid without eq_valid %0d cycles earlier", L));
        end else if (starts) begin
          if (symbol_class == CLASS_EARLY)
            fail($sformatf("LLR of a symbol taken %0d cycles after a core reset, before a fresh scale copy could arrive",
                           t - reset_end_edge));
          else if (symbol_class == CLASS_NONE || generation != run_generation || generation == last_epoch_generation)
            fail("LLR of a symbol that was not taken (stale, dropped or early)");
          else if (stop_open && generation <= stop_generation && $realtime > stop_end_ns)
            fail("LLR after the engines had to stop");
          else begin
            epoch_active = 1;
            epoch_generation = generation;
            last_epoch_generation = generation;
            epoch_first_symbol = symbol_number;
            epochs = epochs + 1;
            $display("INFO engines took their first symbol %0.1f ns after the start request",
                     $realtime - L * period_ns - start_request_ns);
          end
        end

        if (valid && epoch_active) begin
          word = history_word[symbol_number & (RECORDS - 1)];
          for (lane = 0; lane < 4; lane = lane + 1) begin
            file_distance = word[72 + 40 * lane + 32 +: 8];
            field = word[72 + 40 * lane + 16 +: 16];
            file_left = $signed(field);
            field = word[72 + 40 * lane +: 16];
            file_right = $signed(field);
            distance = symbol_number - epoch_first_symbol;
            if (distance > file_distance)
              distance = file_distance;
            bench_differences(lane, symbol_number, distance, left, right);
            if (distance == file_distance) begin
              llr_model_checked = llr_model_checked + 1;
              if (left != file_left || right != file_right)
                fail($sformatf("bench arithmetic %0d %0d differs from the model %0d %0d, lane %0d",
                               left, right, file_left, file_right, lane));
            end else begin
              llr_bench_checked = llr_bench_checked + 1;
            end
            differences[2 * lane] = right;
            differences[2 * lane + 1] = left;
          end

          if ($realtime > scale_window_end_ns && scale_count > 1) begin
            scale_list[0] = scale_list[scale_count - 1];
            scale_count = 1;
            scale_pos = 0;
          end
          chosen = -1;
          low = 99;
          high = -1;
          for (j = scale_pos; j < scale_count; j = j + 1) begin
            llr_word(scale_list[j], expected, saturated);
            if (expected == llr_data) begin
              if (chosen < 0)
                chosen = j;
              if (saturated < low)
                low = saturated;
              if (saturated > high)
                high = saturated;
            end
          end
          if (chosen < 0) begin
            llr_word(scale_list[scale_count - 1], expected, saturated);
            fail($sformatf("llr_data %h, expected %h at scale %0d (symbol %0d, %0d of %0d scales open)",
                           llr_data, expected, scale_list[scale_count - 1], symbol_number,
                           scale_count - scale_pos, scale_count));
          end else begin
            scale_pos = chosen;
            saturation_low = saturation_low + low;
            saturation_high = saturation_high + high;

            // LLRs at the new scale alone that the old copy would have got wrong
            if (restart_new_scale >= 0 && scale_pos == scale_count - 1 &&
                scale_list[scale_pos] == restart_new_scale) begin
              llr_word(restart_old_scale, expected, saturated);
              if (expected != llr_data)
                restart_distinct = restart_distinct + 1;
            end
          end
        end

        symbol_count = symbol_count + 4;
        llr_cycles = llr_cycles + 1;
        if (span_on) begin
          if (first_llr_edge < 0)
            first_llr_edge = edge_number;
          last_llr_edge = edge_number;
          span_llr_cycles = span_llr_cycles + 1;
        end
        if (order_on) begin
          if (order_head == order_tail)
            fail("LLR with no symbol left in the order queue");
          else begin
            if (edge_number - order_edges[order_head] > latency_max)
              latency_max = edge_number - order_edges[order_head];
            order_head = (order_head + 1) & (RECORDS - 1);
          end
        end
      end else if (valid) begin
        if (epoch_active && generation == epoch_generation) begin
          if (stop_open && epoch_generation <= stop_generation && $realtime >= stop_begin_ns)
            epoch_active = 0;
          else
            fail($sformatf("no LLR for symbol %0d taken %0d cycles earlier", symbol_number, L));
        end else if (symbol_class == CLASS_RUN && generation == run_generation && generation != last_epoch_generation && run_on) begin
          fail($sformatf("engines had not started %0.0f ns after the request",
                         START_BOUND_NS));
        end
      end
    end
  endtask

  task automatic check_passthrough(input integer edge_number);
    begin
      if (pt_out_valid) begin
        if (pt_head == pt_tail) begin
          fail("pt_out_valid with no word in flight");
        end else begin
          if (pt_out_data !== pt_queue_data[pt_head])
            fail($sformatf("pt_out_data differs from the word presented at edge %0d",
                           pt_queue_edge[pt_head]));
          if (edge_number - pt_queue_edge[pt_head] < pt_delay_min)
            pt_delay_min = edge_number - pt_queue_edge[pt_head];
          if (edge_number - pt_queue_edge[pt_head] > pt_delay_max)
            pt_delay_max = edge_number - pt_queue_edge[pt_head];
          pt_last = pt_queue_data[pt_head];
          pt_passed = 1;
          pt_words = pt_words + 1;
          pt_head = (pt_head + 1) & 15;
        end
      end else begin
        if (pt_alternate_on && pt_out_data === pt_alternate) begin
          pt_last = pt_alternate;
          pt_alternate_on = 0;
        end else if (pt_passed && pt_out_data !== pt_last) begin
          fail("pt_out_data changed while pt_out_valid is low");
        end
        if (pt_head != pt_tail && edge_number - pt_queue_edge[pt_head] > 2)
          fail($sformatf("pass-through word of edge %0d did not leave after 2 cycles",
                         pt_queue_edge[pt_head]));
        while (pt_head != pt_tail && edge_number - pt_queue_edge[pt_head] > 2)
          pt_head = (pt_head + 1) & 15;
      end
      pt_alternate_on = 0;
    end
  endtask

  task automatic record_counts(input integer edge_number);
    integer index;
    begin
      index = edge_number & (COUNT_DEPTH - 1);
      counted_symbols[index] = symbol_count;
      counted_saturation_low[index] = saturation_low;
      counted_saturation_high[index] = saturation_high;
    end
  endtask

  task automatic record_inputs(input integer edge_number);
    integer index;
    reg [1:0] symbol_class;
    integer generation;
    reg dropped;
    begin
      index = edge_number & (RECORDS - 1);
      classify(symbol_class, generation);
      record_valid[index] = eq_valid;
      record_class[index] = symbol_class;
      record_generation[index] = generation;
      record_symbol[index] = symbols_played;
      if (eq_valid) begin
        if (order_on) begin
          order_edges[order_tail] = edge_number;
          order_tail = (order_tail + 1) & (RECORDS - 1);
        end
      end

      dropped = core_reset_first > 0 && edge_number >= core_reset_first + 1 &&
                edge_number <= core_reset_first + core_reset_length + 1;
      if (pt_in_valid && core_judged && !dropped) begin
        pt_queue_data[pt_tail] = pt_in_data;
        pt_queue_edge[pt_tail] = edge_number;
        pt_tail = (pt_tail + 1) & 15;
      end
      if (core_reset_first > 0 && edge_number == core_reset_first + 1 && pt_in_valid) begin
        pt_previous_valid = 1;
        pt_previous_data = pt_in_data;
      end
    end
  endtask

  // One core edge, with the outputs sampled at it, the inputs presented at it and the next inputs
  task automatic core_edge_work;
    integer n;
    reg [63:0] value;
    reg [231:0] word;
    integer k;
    reg in_reset_output;
    reg reset_edge;
    begin
      core_edge = core_edge + 1;
      n = core_edge;

      // Reset timing of this edge
      reset_edge = core_reset_first > 0 && n >= core_reset_first + 2 &&
                   n <= core_reset_first + core_reset_length + 1;
      in_reset_output = core_reset_first > 0 && n >= core_reset_first + 3 &&
                        n <= core_reset_first + core_reset_length + 2;
      if (core_reset_first > 0 && n == core_reset_first + 3)
        core_judged = 1;

      // Outputs
      if (core_judged) begin
        if (in_reset_output) begin
          if (llr_valid || llr_data !== 48'd0)
            fail("llr_* not idle while the core is in reset");
          if (pt_out_valid)
            fail("pt_out_valid high while the core is in reset");
          epoch_active = 0;
          if (n == core_reset_first + 3)
            pt_alternate_on = pt_previous_valid;
          check_passthrough(n);
        end else begin
          check_llr(n);
          check_passthrough(n);
        end
      end
      record_counts(n);
      if (reset_edge) begin
        symbol_count = 0;
        saturation_low = 0;
        saturation_high = 0;
      end

      // Reset effects on the expectation
      if (reset_edge && n == core_reset_first + 2) begin
        core_held = 1;
        run_on = 0;
        run_generation = run_generation + 1;
        stop_open = 0;
        scale_list[0] = reg_scale;
        scale_count = 1;
        scale_pos = 0;
        scale_window_end_ns = 0.0;
        pt_alternate = pt_previous_data;
      end
      // The engines wait for a copy pulled after the reset, so only the ring's value is admissible
      if (core_reset_first > 0 && n == core_reset_first + core_reset_length + 2) begin
        core_held = 0;
        reset_end_edge = n;
        start_earliest_edge = n + earliest_cycles(core_reset_length);
        scale_list[0] = reg_scale;
        scale_count = 1;
        scale_pos = 0;
        scale_window_end_ns = 0.0;
        if (restart_new_scale >= 0) begin
          if (reg_scale == restart_new_scale)
            restarts_closed_new = restarts_closed_new + 1;
          else
            restarts_closed_old = restarts_closed_old + 1;
        end
        if (reg_enable) begin
          start_request_ns = $realtime;
          start_engines($realtime + START_BOUND_NS);
        end
      end

      // Inputs
      record_inputs(n);

      #(DRIVE_DELAY_NS);

      // Reset pin for edge n + 1
      if (core_reset_request > 0) begin
        core_reset_left = core_reset_request;
        core_reset_first = n + 1;
        core_reset_length = core_reset_request;
        core_reset_request = 0;
        pt_previous_valid = 0;
      end
      if (core_reset_left > 0) begin
        rst_n = 0;
        core_reset_left = core_reset_left - 1;
      end else begin
        rst_n = 1;
      end

      // Equalizer link for edge n + 1
      value = next_random();
      eq_valid = 0;
      eq_seg_start = value[3:0];
      eq_data = next_random();
      if (traffic_on && play_left != 0) begin
        value = next_random();
        if (value[9:0] >= extra_bubbles) begin
          word = slots[1 + play_index];
          eq_valid = word[4];
          if (word[4]) begin
            eq_seg_start = word[3:0];
            eq_data = word[71:8];
            symbols_played = symbols_played + 1;
            history_word[symbols_played & (RECORDS - 1)] = word;
            remember_symbol(symbols_played, word[71:8]);
          end
          play_index = (play_index + 1 == slot_total) ? 0 : play_index + 1;
          if (play_left > 0)
            play_left = play_left - 1;
        end
      end

      // Pass-through for edge n + 1
      value = next_random();
      pt_in_valid = pt_on && (value[2:0] < 5);
      if (n + 1 >= pt_force_from && n + 1 <= pt_force_to)
        pt_in_valid = 1;
      for (k = 0; k < 9; k = k + 1) begin
        value = next_random();
        pt_in_data[32 * k +: 32] = value[31:0];
      end
    end
  endtask

  // Ring outputs and the frame parser, one ring edge

  task automatic register_write(input [6:0] address, input [7:0] data, input real data_ns);
    begin
      case (address)
        ADDR_CONTROL: begin
          if (data[0] != reg_enable) begin
            reg_enable = data[0];
            if (data[0])
              start_request_ns = $realtime;
            enable_event(data[0], data_ns);
          end
        end
        ADDR_SCALE: begin
          if (data != reg_scale) begin
            reg_scale = data;
            scale_event(data, data_ns + SWITCH_BOUND_NS);
          end
        end
        ADDR_SNAPSHOT: begin
          snapshot_command_edge = core_edge;
          counters_cleared = 0;
        end
        default: ;
      endcase
    end
  endtask

  task automatic read_expectation(input [6:0] address, output reg known, output reg [7:0] value);
    begin
      known = 1;
      value = 8'h00;
      if (address == ADDR_CONTROL)
        value = {7'd0, reg_enable};
      else if (address == ADDR_SCALE)
        value = reg_scale;
      else if (address == ADDR_STATUS)
        known = 0;
      else if (address >= ADDR_SYMBOLS && address <= ADDR_LAST)
        known = counters_cleared;
    end
  endtask

  task automatic ring_reset_effect;
    begin
      parser_ready = 0;
      parser_in_frame = 0;
      counters_cleared = 1;
      if (reg_enable) begin
        reg_enable = 0;
        if (!core_held)
          stop_engines($realtime, $realtime + SWITCH_BOUND_NS);
      end
      if (reg_scale != SCALE_RESET) begin
        reg_scale = SCALE_RESET;
        scale_event(SCALE_RESET, $realtime + SWITCH_BOUND_NS);
      end
    end
  endtask

  task automatic ring_edge_work;
    integer n;
    reg reset_edge;
    reg in_reset_output;
    reg known;
    reg [7:0] value;
    begin
      ring_edge = ring_edge + 1;
      n = ring_edge;
      reset_edge = ring_reset_first > 0 && n >= ring_reset_first + 2 &&
                   n <= ring_reset_first + ring_reset_length + 1;
      in_reset_output = ring_reset_first > 0 && n >= ring_reset_first + 3 &&
                        n <= ring_reset_first + ring_reset_length + 2;
      if (ring_reset_first > 0 && n == ring_reset_first + 3)
        ring_judged = 1;

      // Outputs
      if (ring_judged) begin
        if (!ring_out_strobe && ring_out_data !== 8'd0)
          fail($sformatf("ring_out_data %h while ring_out_strobe is low", ring_out_data));
        if (in_reset_output) begin
          if (ring_out_strobe)
            fail("ring_out_strobe high while the ring is in reset");
        end else if (ring_out_strobe !== expect_strobe) begin
          fail($sformatf("ring_out_strobe %b, expected %b", ring_out_strobe, expect_strobe));
        end else if (expect_strobe && expect_known && ring_out_data !== expect_data) begin
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
        end
        if (ring_out_strobe && !expect_known) begin
          read_value = ring_out_data;
          read_done = 1;
        end
      end

      // Parser and registers, giving the output expected at edge n + 1
      expect_strobe = 0;
      expect_data = 8'd0;
      expect_known = 1;
      // A low strobe at the last reset edge already counts as the idle cycle after the reset
      if (reset_edge) begin
        if (n == ring_reset_first + 2)
          ring_reset_effect();
        parser_ready = !ring_in_strobe;
        parser_in_frame = 0;
      end else if (!parser_ready) begin
        if (!ring_in_strobe)
          parser_ready = 1;
      end else if (ring_in_strobe) begin
        expect_strobe = 1;
        expect_data = ring_in_data;
        if (!parser_in_frame) begin
          parser_in_frame = 1;
          parser_position = 0;
          parser_hop = ring_in_data;
          expect_data = ring_in_data - 8'd1;
        end else begin
          parser_position = parser_position + 1;
          if (parser_position == 1)
            parser_command = ring_in_data;
          if (parser_position == 2) begin
            parser_data = ring_in_data;
            parser_data_ns = $realtime;
            if (parser_hop == 8'd0 && !parser_command[7]) begin
              read_expectation(parser_command[6:0], known, value);
              expect_known = known;
              expect_data = value;
              if (known) begin
                read_value = value;
                read_done = 1;
              end
            end
          end
        end
      end else begin
        if (parser_in_frame) begin
          frames_seen = frames_seen + 1;
          if (parser_position == 2 && parser_hop == 8'd0 && parser_command[7])
            register_write(parser_command[6:0], parser_data, parser_data_ns);
        end
        parser_in_frame = 0;
      end

      #(DRIVE_DELAY_NS);

      // Reset pin for edge n + 1
      if (ring_reset_request > 0) begin
        ring_reset_left = ring_reset_request;
        ring_reset_first = n + 1;
        ring_reset_length = ring_reset_request;
        ring_reset_request = 0;
      end
      if (ring_reset_left > 0) begin
        ring_rst_n = 0;
        ring_reset_left = ring_reset_left - 1;
      end else begin
        ring_rst_n = 1;
      end

      // Ring input for edge n + 1, with junk data while the strobe is low
      value = next_random();
      ring_in_strobe = 0;
      ring_in_data = value[7:0];
      if (tx_busy && n + 1 >= tx_start_edge) begin
        if (tx_position < tx_length) begin
          ring_in_strobe = 1;
          ring_in_data = tx_bytes[tx_position];
          tx_position = tx_position + 1;
        end else begin
          tx_busy = 0;
        end
      end
    end
  endtask

  // Ring host

  task automatic ring_start(input integer length, input integer start_edge);
    begin
      wait (!tx_busy);
      tx_length = length;
      tx_position = 0;
      tx_start_edge = start_edge;
      read_done = 0;
      tx_busy = 1;
    end
  endtask

  task automatic ring_send(input integer length, input integer start_edge);
    begin
      ring_start(length, start_edge);
      wait (!tx_busy);
      @(posedge ring_clk);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  task automatic ring_write_hop(input [7:0] hop, input [6:0] address, input [7:0] data);
    begin
      tx_bytes[0] = hop;
      tx_bytes[1] = {1'b1, address};
      tx_bytes[2] = data;
      ring_send(3, 0);
    end
  endtask

  task automatic ring_write(input [6:0] address, input [7:0] data);
    begin
      ring_write_hop(8'd0, address, data);
    end
  endtask

  task automatic ring_read(input [6:0] address, output reg [7:0] value);
    begin
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b0, address};
      tx_bytes[2] = next_random();
      ring_send(3, 0);
      if (!read_done)
        fail($sformatf("no data byte came back for a read of address %h", address));
      value = read_value;
    end
  endtask

  task automatic ring_expect(input [6:0] address, input [7:0] expected);
    reg [7:0] value;
    begin
      ring_read(address, value);
      if (value !== expected)
        fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // Resets

  task automatic core_reset(input integer length);
    begin
      core_reset_request = length;
      wait (core_reset_request == 0);
      wait (core_edge >= core_reset_first + length + 2);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  task automatic ring_reset(input integer length);
    begin
      ring_reset_request = length;
      wait (ring_reset_request == 0);
      wait (ring_edge >= ring_reset_first + length + 2);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  // Counter snapshots

  task automatic read_counters(output reg [71:0] value);
    integer k;
    reg [7:0] byte_value;
    begin
      for (k = 0; k < 9; k = k + 1) begin
        ring_read(ADDR_SYMBOLS + k, byte_value);
        value[8 * k +: 8] = byte_value;
      end
    end
  endtask

  // Is the snapshot equal to the counts at one edge between command and completion?
  task automatic check_snapshot(input reg [71:0] value, input integer from_edge,
                                input integer to_edge);
    integer e;
    reg found;
    longint symbols;
    longint saturations;
    begin
      symbols = value[39:0];
      saturations = value[71:40];
      found = 0;
      if (to_edge - from_edge >= COUNT_DEPTH)
        fail("bench: snapshot took longer than the count history");
      for (e = from_edge; e <= to_edge; e = e + 1)
        if (counted_symbols[e & (COUNT_DEPTH - 1)] == symbols &&
            counted_saturation_low[e & (COUNT_DEPTH - 1)] <= saturations &&
            counted_saturation_high[e & (COUNT_DEPTH - 1)] >= saturations)
          found = 1;
      if (!found)
        fail($sformatf("snapshot %0d symbols, %0d saturated matches no count between edges %0d (%0d) and %0d (%0d)",
                       symbols, saturations, from_edge,
                       counted_symbols[from_edge & (COUNT_DEPTH - 1)], to_edge,
                       counted_symbols[to_edge & (COUNT_DEPTH - 1)]));
    end
  endtask

  task automatic wait_snapshot_idle(output integer done_edge);
    reg [7:0] status;
    integer polls;
    begin
      status = 8'h01;
      polls = 0;
      while (status[0] && polls < 400) begin
        ring_read(ADDR_STATUS, status);
        polls = polls + 1;
        if (status[7:1] !== 7'd0)
          fail($sformatf("STATUS reads %h", status));
      end
      done_edge = core_edge;
      if (status[0])
        fail("SNAPSHOT_BUSY did not clear");
    end
  endtask

  // Command, check busy right after it, wait, read and check against the counts
  task automatic snapshot(output reg [71:0] value);
    integer command_edge;
    integer done_edge;
    reg [7:0] status;
    begin
      ring_write(ADDR_SNAPSHOT, next_random());
      command_edge = snapshot_command_edge;
      ring_read(ADDR_STATUS, status);
      if (status !== 8'h01)
        fail($sformatf("STATUS reads %h right after a snapshot command", status));
      wait_snapshot_idle(done_edge);
      read_counters(value);
      check_snapshot(value, command_edge, done_edge);
      snapshot_previous = value;
    end
  endtask

  // Snapshot in a quiet moment, which must equal the bench's own count
  task automatic snapshot_exact;
    reg [71:0] value;
    begin
      snapshot(value);
      if (value[39:0] != symbol_count[39:0] || value[71:40] < saturation_low[31:0] ||
          value[71:40] > saturation_high[31:0])
        fail($sformatf("idle snapshot %0d symbols, %0d saturated; bench counted %0d, %0d..%0d",
                       value[39:0], value[71:40], symbol_count, saturation_low,
                       saturation_high));
      else
        $display("INFO snapshot %0d symbols, %0d saturated LLRs", value[39:0], value[71:40]);
    end
  endtask

  // Traffic and bring-up

  // The slice's N must equal the one the vectors were made for
  task automatic load_case(input string name);
    begin
      traffic_on = 0;
      slot_total = 0;
      $readmemh({"tests/cases/", name, ".hex"}, slots);
      slot_total = slots[0][31:0];
      if (slot_total <= 0 || slot_total > SLOTS_MAX) begin
        fail({"cannot read tests/cases/", name, ".hex"});
        finish_run();
      end
      if (reference_length > 0 && slots[0][47:32] != reference_length)
        fail({"tests/cases/", name, ".hex was made for another N"});
      reference_length = slots[0][47:32];
      shift = 5 + $clog2(reference_length);
      play_index = 0;
    end
  endtask

  task automatic play(input integer count);
    begin
      play_left = count;
      traffic_on = 1;
      if (count > 0)
        wait (play_left == 0);
      #(SEQUENCE_DELAY_NS);
    end
  endtask

  task automatic drain;
    begin
      traffic_on = 0;
      core_cycles(L + 20);
    end
  endtask

  task automatic power_up(input integer core_length, input integer ring_length);
    begin
      if (core_length > 0)
        core_reset_request = core_length;
      if (ring_length > 0)
        ring_reset_request = ring_length;
      wait (core_reset_request == 0 && ring_reset_request == 0);
      wait (core_edge >= core_reset_first + core_reset_length + 2);
      wait (ring_edge >= ring_reset_first + ring_reset_length + 2);
      ring_cycles(1);
    end
  endtask

  task automatic enable(input integer scale);
    begin
      if (scale != reg_scale)
        ring_write(ADDR_SCALE, scale);
      ring_write(ADDR_CONTROL, 8'h01);
    end
  endtask

  task automatic disable_engines;
    begin
      ring_write(ADDR_CONTROL, 8'h00);
    end
  endtask

  task automatic wait_started;
    begin
      wait_ns(START_BOUND_NS + 20.0);
    end
  endtask

  // Until an LLR has shown the last written scale, or its switch window has closed
  task automatic wait_scale_in_use;
    begin
      while ($realtime <= scale_window_end_ns && scale_pos != scale_count - 1)
        core_cycles(1);
    end
  endtask

  task automatic check_scale_table;
    integer count;
    integer k;
    reg [35:0] entry;
    integer difference;
    integer llr;
    integer saturated;
    reg [15:0] field;
    reg [7:0] expected;
    begin
      $readmemh("tests/cases/scale_table.hex", scale_table);
      count = scale_table[0][31:0];
      if (count <= 0 || count > SCALE_TABLE_MAX)
        fail("cannot read tests/cases/scale_table.hex");
      for (k = 1; k <= count && k <= SCALE_TABLE_MAX; k = k + 1) begin
        entry = scale_table[k];
        field = entry[35:20];
        difference = $signed(field);
        scale_llr(difference, entry[19:12], llr, saturated);
        expected = entry[11:4];
        if (llr != $signed(expected) || saturated != entry[0])
          fail($sformatf("bench scaling of %0d at %0d gives %0d, the model %0d",
                         difference, entry[19:12], llr, $signed(expected)));
      end
    end
  endtask

  // Runs

  task automatic run_workload;
    reg [71:0] value;
    begin
      power_up(8, 6);
      pt_on = 1;
      load_case("workload");
      enable(48);
      wait_started();
      order_on = 1;
      span_on = 1;
      play_left = 2 * slot_total;
      traffic_on = 1;
      wait_ns(1000.0);
      snapshot(value);
      wait (play_left == 0);
      drain();
      span_on = 0;
      snapshot_exact();
      if (span_llr_cycles != 2 * slot_total)
        fail($sformatf("%0d LLR cycles for %0d symbols per lane", span_llr_cycles, 2 * slot_total));
      if (last_llr_edge > first_llr_edge)
        $display("FIGURE symbols_per_cycle %0.3f",
                 4.0 * span_llr_cycles / (last_llr_edge - first_llr_edge + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  task automatic run_carrier;
    begin
      power_up(6, 6);
      pt_on = 1;
      load_case("carrier");
      enable(64);
      wait_started();
      order_on = 1;
      play(slot_total);
      drain();
      snapshot_exact();

      // Same symbols at the largest scale, for saturation
      ring_write(ADDR_SCALE, 255);
      wait_ns(SWITCH_BOUND_NS);
      play(slot_total);
      drain();
      snapshot_exact();
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  task automatic run_bubbles;
    begin
      power_up(6, 6);
      pt_on = 1;
      load_case("bubbles");
      enable(80);
      wait_started();
      order_on = 1;
      play(slot_total);
      drain();
      snapshot_exact();

      // Again with extra random bubbles from the bench
      extra_bubbles = 300;
      play(slot_total);
      drain();
      snapshot_exact();
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  task automatic run_enable;
    integer round;
    begin
      power_up(6, 6);
      pt_on = 1;
      load_case("workload");
      extra_bubbles = 100;
      play(-1);
      enable(64);
      wait_ns(1500.0);

      for (round = 0; round < 6; round = round + 1) begin
        disable_engines();
        case (round)
          0: wait_ns(600.0);
          1: ;
          2: core_cycles(40);
          3: wait_ns(250.0);
          4: begin
            traffic_on = 0;
            wait_ns(300.0);
          end
          default: wait_ns(1200.0);
        endcase
        ring_write(ADDR_CONTROL, 8'h01);
        if (round == 4) begin
          wait_ns(START_BOUND_NS + 50.0);
          traffic_on = 1;
        end
        wait_ns(START_BOUND_NS + 300.0 + 97.0 * round);
      end

      // Writes that leave ENABLE as it is, so no restart and no stop
      ring_write(ADDR_CONTROL, 8'h01);
      wait_ns(400.0);
      ring_write(ADDR_CONTROL, 8'hFF);
      wait_ns(400.0);
      disable_engines();
      wait_ns(300.0);
      ring_write(ADDR_CONTROL, 8'h00);
      ring_write(ADDR_CONTROL, 8'hFE);
      wait_ns(600.0);
      snapshot_exact();
      if (epochs != 7)
        fail($sformatf("%0d engine starts seen, 7 expected", epochs));
    end
  endtask

  task automatic run_scale;
    integer scale;
    begin
      power_up(6, 6);
      pt_on = 1;
      load_case("workload");
      enable(64);
      play(-1);
      wait_ns(1400.0);

      ring_write(ADDR_SCALE, 100);
      wait_ns(400.0);
      ring_write(ADDR_SCALE, 20);
      wait_ns(400.0);

      // Back-to-back writes within one handshake round trip
      ring_write(ADDR_SCALE, 200);
      ring_write(ADDR_SCALE, 30);
      wait_ns(500.0);
      ring_write(ADDR_SCALE, 7);
      ring_write(ADDR_SCALE, 255);
      ring_write(ADDR_SCALE, 128);
      wait_ns(500.0);
      traffic_on = 0;
      wait_ns(300.0);
      snapshot_exact();

      // Sweep with mirror-image symbols, one full pass of the file after each switch
      load_case("mirror");
      play(-1);
      for (scale = 0; scale < 256; scale = scale + 1) begin
        ring_write(ADDR_SCALE, scale);
        wait_scale_in_use();
        wait_ns(period_ns * slot_total);
      end
      traffic_on = 0;
      wait_ns(300.0);
      snapshot_exact();
    end
  endtask

  task automatic run_ring;
    integer hop;
    integer address;
    reg [7:0] value;
    reg [71:0] counters;
    integer done_edge;
    integer command_edge;
    reg [7:0] busy_byte;
    begin
      power_up(6, 6);
      pt_on = 1;

      // Reset values and unmapped addresses
      ring_expect(ADDR_STATUS, 8'h00);
      for (address = 0; address < 16; address = address + 1)
        ring_read(address, value);
      ring_expect(7'h40, 8'h00);
      ring_expect(7'h7F, 8'h00);

      // Writes to CONTROL keep bit 0 only
      load_case("workload");
      play(-1);
      ring_write(ADDR_CONTROL, 8'hFF);
      ring_expect(ADDR_CONTROL, 8'h01);
      ring_write(ADDR_SCALE, 8'hA5);
      ring_expect(ADDR_SCALE, 8'hA5);
      ring_write(ADDR_SCALE, 8'h3C);

      // Read-only, write-only and unmapped addresses
      ring_write(ADDR_STATUS, 8'hFF);
      ring_write(ADDR_SYMBOLS, 8'h55);
      ring_write(ADDR_SATURATIONS + 3, 8'hAA);
      ring_write(7'h0D, 8'h12);
      ring_write(7'h7F, 8'h34);
      for (address = 0; address < 16; address = address + 1)
        ring_read(address, value);
      ring_expect(ADDR_SCALE, 8'h3C);

      // Hop counts other than zero pass through and change nothing here
      for (hop = 1; hop <= 4; hop = hop + 1) begin
        value = (hop == 4) ? 8'hFF : hop;
        ring_write_hop(value, ADDR_CONTROL, 8'h00);
        ring_write_hop(value, ADDR_SCALE, 8'h11);
        tx_bytes[0] = value;
        tx_bytes[1] = {1'b0, ADDR_SCALE};
        tx_bytes[2] = 8'hC3;
        ring_send(3, 0);
      end
      ring_expect(ADDR_CONTROL, 8'h01);
      ring_expect(ADDR_SCALE, 8'h3C);

      // Short frames
      tx_bytes[0] = 8'd0;
      ring_send(1, 0);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_SCALE};
      ring_send(2, 0);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_CONTROL};
      ring_send(2, 0);

      // Long frames, where a write does nothing and a read returns its value in byte 2
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_CONTROL};
      tx_bytes[2] = 8'h00;
      tx_bytes[3] = 8'h00;
      ring_send(4, 0);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_SCALE};
      tx_bytes[2] = 8'h22;
      tx_bytes[3] = 8'h33;
      tx_bytes[4] = 8'h44;
      ring_send(5, 0);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b0, ADDR_SCALE};
      tx_bytes[2] = 8'h00;
      tx_bytes[3] = 8'h5A;
      tx_bytes[4] = 8'hA5;
      ring_send(5, 0);
      if (read_value !== 8'h3C)
        fail($sformatf("a five-byte read of LLR_SCALE returned %h", read_value));
      ring_expect(ADDR_CONTROL, 8'h01);
      ring_expect(ADDR_SCALE, 8'h3C);
      ring_expect(ADDR_SNAPSHOT, 8'h00);

      // Snapshots under traffic
      wait_ns(1500.0);
      snapshot(counters);
      snapshot(counters);

      // A second command while busy is ignored, and counter bytes read while busy are old or new
      ring_write(ADDR_SNAPSHOT, 8'h00);
      command_edge = snapshot_command_edge;
      ring_write(ADDR_SNAPSHOT, 8'h00);
      if (snapshot_command_edge == command_edge)
        fail("bench: second snapshot command not seen");
      ring_read(ADDR_SYMBOLS, busy_byte);
      wait_snapshot_idle(done_edge);
      read_counters(counters);
      check_snapshot(counters, command_edge, done_edge);
      if (busy_byte !== snapshot_previous[7:0] && busy_byte !== counters[7:0])
        fail($sformatf("counter byte read while busy is %h, neither %h nor %h", busy_byte,
                       snapshot_previous[7:0], counters[7:0]));
      snapshot_previous = counters;

      traffic_on = 0;
      wait_ns(400.0);
      snapshot_exact();
    end
  endtask

  // Core reset mid-traffic, with pass-through words at every edge around it
  task automatic core_reset_with_words(input integer length);
    begin
      pt_force_from = core_edge + 1;
      pt_force_to = core_edge + length + 10;
      core_reset(length);
      core_cycles(4);
    end
  endtask

  // The frame goes out first and the reset follows after delay core cycles, so that the write
  // lands before, during or after the reset, or while the new value is on its way to the core
  task automatic scale_across_core_reset(input integer delay, input integer length);
    integer value;
    begin
      value = (reg_scale >= 128) ? 16 + delay % 64 : 192 + delay % 64;
      restart_old_scale = reg_scale;
      restart_new_scale = value;
      restart_distinct = 0;
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_SCALE};
      tx_bytes[2] = value;
      ring_start(3, 0);
      core_cycles(delay);
      core_reset(length);
      wait (!tx_busy);
      wait_ns(600.0);
      if (reg_scale != value)
        fail("bench: scale write not seen");
      if (restart_distinct == 0)
        fail($sformatf("no LLR after the core reset showed scale %0d rather than %0d", value,
                       restart_old_scale));
      restart_new_scale = -1;
    end
  endtask

  // A snapshot command during a long core reset is answered when the 64-cycle guard after the
  // reset runs out, with a count of zero. A second reset in the cycles around that answer cuts
  // the acknowledge to a cycle or two, and the phase sweep lets the ring catch such a pulse. The
  // held register is first loaded with a nonzero count, which the answer must replace.
  task automatic snapshot_across_two_resets(input integer phase, input integer offset);
    reg [71:0] counters;
    integer command_edge;
    integer done_edge;
    begin
      ring_write(ADDR_SNAPSHOT, 8'h00);
      wait_snapshot_idle(done_edge);

      ring_cycles(1);
      core_cycles(phase);
      core_reset_request = 60;
      core_cycles(2);
      ring_write(ADDR_SNAPSHOT, 8'h00);
      command_edge = snapshot_command_edge;
      wait (core_edge >= core_reset_first + core_reset_length + 2);
      #(SEQUENCE_DELAY_NS);
      core_cycles(offset);
      core_reset(CORE_RESET_MIN);

      wait_snapshot_idle(done_edge);
      read_counters(counters);
      check_snapshot(counters, command_edge, done_edge);
      snapshot_previous = counters;
      wait_ns(300.0);
    end
  endtask

  task automatic run_reset_core;
    integer offset;
    reg [71:0] counters;
    integer command_edge;
    integer done_edge;
    integer scale;
    begin
      // Core reset alone at its minimum length from the power-up state
      core_reset(CORE_RESET_MIN);
      core_cycles(20);
      ring_reset(8);
      ring_cycles(1);
      pt_on = 1;
      load_case("workload");
      extra_bubbles = 50;
      play(-1);
      enable(100);
      wait_ns(1500.0);

      // Mid-traffic, then the first accepted pass-through word right after the reset
      core_reset_with_words(10);
      wait_ns(1500.0);
      core_reset_with_words(CORE_RESET_MIN);
      wait_ns(1500.0);

      // Frames during a long core reset are served, and ENABLE acts when the reset ends
      disable_engines();
      wait_ns(400.0);
      core_reset_request = 200;
      core_cycles(4);
      ring_write(ADDR_SCALE, 77);
      ring_write(ADDR_CONTROL, 8'h01);
      ring_expect(ADDR_SCALE, 77);
      ring_expect(ADDR_CONTROL, 8'h01);
      wait (core_edge >= core_reset_first + core_reset_length + 2);
      wait_ns(1500.0);

      // A snapshot while the core is held in reset completes after it
      core_reset_request = 150;
      core_cycles(4);
      ring_write(ADDR_SNAPSHOT, 8'h00);
      command_edge = snapshot_command_edge;
      ring_expect(ADDR_STATUS, 8'h01);
      wait_snapshot_idle(done_edge);
      read_counters(counters);
      check_snapshot(counters, command_edge, done_edge);
      wait_ns(1200.0);

      // Minimum-length core reset at every core cycle of a snapshot and a scale transfer
      for (offset = 0; offset < 72; offset = offset + 1) begin
        scale = 40 + (offset * 37) % 200;
        ring_write(ADDR_SCALE, scale);
        ring_write(ADDR_SNAPSHOT, 8'h00);
        command_edge = snapshot_command_edge;
        core_cycles(offset);
        core_reset(CORE_RESET_MIN);
        wait_snapshot_idle(done_edge);
        read_counters(counters);
        check_snapshot(counters, command_edge, done_edge);
        wait_ns(400.0);
      end

      // Snapshot answer cut short by a second core reset
      for (offset = 0; offset < 30; offset = offset + 1)
        snapshot_across_two_resets(1 + offset / 3, 61 + offset % 3);

      // Scale written around a core reset, and once in the middle of a long one
      for (offset = 0; offset < 112; offset = offset + 3)
        scale_across_core_reset(offset, CORE_RESET_MIN);
      scale_across_core_reset(0, 100);
      if (restarts_closed_new < 4 || restarts_closed_old < 4)
        fail($sformatf("scale writes landed %0d times before a reset ended and %0d times after",
                       restarts_closed_new, restarts_closed_old));
      $display("INFO scale written around %0d core resets, %0d landed before the reset ended",
               restarts_closed_new + restarts_closed_old, restarts_closed_new);

      traffic_on = 0;
      wait_ns(400.0);
      snapshot_exact();
    end
  endtask

  // Core resets under full traffic with ENABLE held, meant for the slowest ring clock. Long
  // resets let the scale handshake fall idle, so the first symbol taken after each of them
  // shows when the fresh scale copy reached the core. Each round also takes a snapshot, whose
  // answer the 64-cycle guard after a core reset must protect.
  task automatic run_restart;
    integer round;
    integer long_length;
    integer starts;
    reg [71:0] counters;
    integer command_edge;
    integer done_edge;
    begin
      power_up(6, 6);
      pt_on = 1;
      load_case("workload");
      enable(200);
      play(-1);
      wait_ns(1500.0);

      long_length = $rtoi(4.0 * ring_period_ns / period_ns) + 8;
      for (round = 0; round < 24; round = round + 1) begin
        starts = epochs;
        ring_write(ADDR_SNAPSHOT, 8'h00);
        command_edge = snapshot_command_edge;
        core_cycles(round % 16);
        core_reset((round % 3 == 2) ? CORE_RESET_MIN : long_length + round);
        wait_snapshot_idle(done_edge);
        read_counters(counters);
        check_snapshot(counters, command_edge, done_edge);
        wait_ns(START_BOUND_NS + L * period_ns);
        if (epochs != starts + 1)
          fail($sformatf("%0d engine starts after core reset %0d, 1 expected", epochs - starts,
                         round));
      end

      // Scale written around a core reset, with the slow handshake
      for (round = 0; round < 112; round = round + 3)
        scale_across_core_reset(round, CORE_RESET_MIN);
      if (restarts_closed_new < 4 || restarts_closed_old < 4)
        fail($sformatf("scale writes landed %0d times before a reset ended and %0d times after",
                       restarts_closed_new, restarts_closed_old));

      traffic_on = 0;
      wait_ns(400.0);
      snapshot_exact();
    end
  endtask

  // Ring reset mid-traffic, with the next frame at the first edge after the reset
  task automatic ring_reset_then_frame(input integer length, input [6:0] address,
                                       input [7:0] data);
    begin
      ring_reset_request = length;
      wait (ring_reset_request == 0);
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, address};
      tx_bytes[2] = data;
      ring_send(3, ring_reset_first + length + 2);
    end
  endtask

  task automatic check_cleared_ring;
    integer k;
    begin
      ring_expect(ADDR_STATUS, 8'h00);
      ring_expect(ADDR_SCALE, SCALE_RESET);
      for (k = 0; k < 9; k = k + 1)
        ring_expect(ADDR_SYMBOLS + k, 8'h00);
    end
  endtask

  task automatic run_reset_ring;
    integer offset;
    reg [71:0] counters;
    begin
      // Ring reset alone at its minimum length from the power-up state
      ring_reset(RING_RESET_MIN);
      ring_cycles(3);
      core_reset(8);
      pt_on = 1;
      load_case("workload");
      extra_bubbles = 50;
      play(-1);
      enable(100);
      wait_ns(1500.0);
      snapshot(counters);

      // A long frame cut by the reset, whose rest is dropped while the next frame is taken
      tx_bytes[0] = 8'd0;
      tx_bytes[1] = {1'b1, ADDR_SCALE};
      tx_bytes[2] = 8'h99;
      for (offset = 3; offset < 12; offset = offset + 1)
        tx_bytes[offset] = 8'h80 + offset;
      ring_start(12, 0);
      wait (tx_position == 2);
      ring_reset_request = RING_RESET_MIN;
      wait (!tx_busy);
      ring_cycles(2);
      ring_expect(ADDR_SCALE, SCALE_RESET);
      ring_write(ADDR_CONTROL, 8'h01);
      wait_ns(1500.0);

      // Ring reset in mid-traffic with a frame right after it, and a restart at the reset scale
      ring_write(ADDR_SCALE, 150);
      wait_ns(600.0);
      ring_reset_then_frame(6, ADDR_CONTROL, 8'h01);
      check_cleared_ring();
      wait_ns(1500.0);

      // Minimum-length ring reset at every ring cycle of a snapshot and a scale transfer
      for (offset = 0; offset < 12; offset = offset + 1) begin
        ring_write(ADDR_SCALE, 90 + offset);
        ring_write(ADDR_SNAPSHOT, 8'h00);
        ring_cycles(offset);
        ring_reset_then_frame(RING_RESET_MIN, ADDR_CONTROL, 8'h01);
        check_cleared_ring();
        wait_ns(700.0);
        snapshot(counters);
      end
      traffic_on = 0;
      wait_ns(400.0);
      snapshot_exact();
    end
  endtask

  task automatic run_reset_both;
    integer round;
    reg [71:0] counters;
    begin
      // Both resets together at their minimum length from the power-up state
      power_up(CORE_RESET_MIN, RING_RESET_MIN);
      pt_on = 1;
      load_case("workload");
      extra_bubbles = 20;
      play(-1);
      enable(120);
      wait_ns(1500.0);

      // Each alone at the minimum length, in mid-traffic
      core_reset_with_words(CORE_RESET_MIN);
      wait_ns(1200.0);
      ring_reset_then_frame(RING_RESET_MIN, ADDR_CONTROL, 8'h01);
      wait_ns(1200.0);

      // Together, in either order and with different overlaps
      for (round = 0; round < 6; round = round + 1) begin
        ring_write(ADDR_SCALE, 60 + 20 * round);
        ring_write(ADDR_SNAPSHOT, 8'h00);
        case (round)
          0: begin
            core_reset_request = CORE_RESET_MIN;
            ring_reset_request = RING_RESET_MIN;
          end
          1: begin
            core_reset_request = CORE_RESET_MIN;
            core_cycles(3);
            ring_reset_request = RING_RESET_MIN;
          end
          2: begin
            ring_reset_request = RING_RESET_MIN;
            ring_cycles(2);
            core_reset_request = CORE_RESET_MIN;
          end
          3: begin
            ring_reset_request = RING_RESET_MIN;
            ring_cycles(5);
            core_reset_request = CORE_RESET_MIN;
          end
          4: begin
            core_reset_request = 40;
            core_cycles(20);
            ring_reset_request = RING_RESET_MIN;
          end
          default: begin
            ring_reset_request = 9;
            core_cycles(30);
            core_reset_request = CORE_RESET_MIN;
          end
        endcase
        wait (core_reset_request == 0 && ring_reset_request == 0);
        wait (core_edge >= core_reset_first + core_reset_length + 2);
        wait (ring_edge >= ring_reset_first + ring_reset_length + 2);
        ring_cycles(1);
        check_cleared_ring();
        ring_write(ADDR_CONTROL, 8'h01);
        wait_ns(1300.0);
        snapshot(counters);
      end
      traffic_on = 0;
      wait_ns(400.0);
      snapshot_exact();
    end
  endtask

  // Processes

  task automatic initialize;
    integer k;
    begin
      errors = 0;
      finished = 0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      clk = 0;
      ring_clk = 0;
      rst_n = 1;
      ring_rst_n = 1;
      eq_valid = 0;
      eq_seg_start = 0;
      eq_data = 0;
      pt_in_valid = 0;
      pt_in_data = 0;
      ring_in_data = 0;
      ring_in_strobe = 0;
      scan_en = 0;
      scan_in = 0;

      core_edge = 0;
      core_judged = 0;
      core_reset_request = 0;
      core_reset_left = 0;
      core_reset_first = 0;
      core_reset_length = 0;
      core_held = 0;
      traffic_on = 0;
      play_index = 0;
      play_left = 0;
      extra_bubbles = 0;
      symbols_played = 0;
      slot_total = 0;
      reference_length = 0;
      shift = 0;
      for (k = 0; k < RECORDS; k = k + 1) begin
        record_valid[k] = 0;
        record_class[k] = CLASS_NONE;
        record_generation[k] = 0;
        record_symbol[k] = 0;
        history_word[k] = 0;
        order_edges[k] = 0;
      end
      for (k = 0; k < 4 * RECORDS; k = k + 1) begin
        history_i[k] = 0;
        history_q[k] = 0;
        history_sum_i[k] = 0;
        history_sum_q[k] = 0;
      end
      run_generation = 0;
      run_on = 0;
      start_deadline_ns = 0.0;
      start_request_ns = 0.0;
      reset_end_edge = 0;
      start_earliest_edge = 0;
      stop_generation = -1;
      stop_begin_ns = 0.0;
      stop_end_ns = 0.0;
      stop_open = 0;
      epoch_active = 0;
      epoch_generation = -1;
      last_epoch_generation = -1;
      epoch_first_symbol = 0;
      epochs = 0;
      for (k = 0; k < 8; k = k + 1)
        scale_list[k] = SCALE_RESET;
      scale_count = 1;
      scale_pos = 0;
      scale_window_end_ns = 0.0;
      restart_old_scale = -1;
      restart_new_scale = -1;
      restart_distinct = 0;
      restarts_closed_new = 0;
      restarts_closed_old = 0;
      symbol_count = 0;
      saturation_low = 0;
      saturation_high = 0;
      for (k = 0; k < COUNT_DEPTH; k = k + 1) begin
        counted_symbols[k] = 0;
        counted_saturation_low[k] = 0;
        counted_saturation_high[k] = 0;
      end
      llr_cycles = 0;
      llr_model_checked = 0;
      llr_bench_checked = 0;
      first_llr_edge = -1;
      last_llr_edge = -1;
      span_llr_cycles = 0;
      span_on = 0;
      order_head = 0;
      order_tail = 0;
      order_on = 0;
      latency_max = 0;

      pt_on = 0;
      pt_force_from = -1;
      pt_force_to = -1;
      for (k = 0; k < 16; k = k + 1) begin
        pt_queue_data[k] = 0;
        pt_queue_edge[k] = 0;
      end
      pt_head = 0;
      pt_tail = 0;
      pt_passed = 0;
      pt_last = 0;
      pt_alternate_on = 0;
      pt_alternate = 0;
      pt_words = 0;
      pt_delay_min = 1000;
      pt_delay_max = -1;
      pt_previous_valid = 0;
      pt_previous_data = 0;

      ring_edge = 0;
      ring_judged = 0;
      ring_reset_request = 0;
      ring_reset_left = 0;
      ring_reset_first = 0;
      ring_reset_length = 0;
      for (k = 0; k < 16; k = k + 1)
        tx_bytes[k] = 0;
      tx_length = 0;
      tx_position = 0;
      tx_start_edge = 0;
      tx_busy = 0;
      expect_strobe = 0;
      expect_data = 0;
      expect_known = 1;
      parser_ready = 0;
      parser_in_frame = 0;
      parser_position = 0;
      parser_hop = 0;
      parser_command = 0;
      parser_data = 0;
      parser_data_ns = 0.0;
      reg_enable = 0;
      reg_scale = SCALE_RESET;
      counters_cleared = 1;
      read_value = 0;
      read_done = 0;
      frames_seen = 0;
      snapshot_command_edge = 0;
      snapshot_previous = 0;
    end
  endtask

  task automatic run_sequence;
    begin
      check_scale_table();
      if (test_name == "workload")
        run_workload();
      else if (test_name == "carrier")
        run_carrier();
      else if (test_name == "bubbles")
        run_bubbles();
      else if (test_name == "enable")
        run_enable();
      else if (test_name == "scale")
        run_scale();
      else if (test_name == "ring")
        run_ring();
      else if (test_name == "reset_core")
        run_reset_core();
      else if (test_name == "reset_ring")
        run_reset_ring();
      else if (test_name == "reset_both")
        run_reset_both();
      else if (test_name == "restart")
        run_restart();
      else
        fail({"unknown test ", test_name});

      if (!pt_passed || pt_delay_min != 2 || pt_delay_max != 2)
        fail($sformatf("pass-through delay %0d..%0d cycles over %0d words", pt_delay_min,
                       pt_delay_max, pt_words));
      if (pt_words > 0)
        $display("FIGURE passthrough_cycles %0d", pt_delay_max);
      if (llr_cycles == 0)
        fail("no LLR came out");
      $display("INFO %s: %0d LLR cycles, %0d lane symbols checked against the model and %0d by the bench arithmetic alone, %0d pass-through words, %0d ring frames",
               test_name, llr_cycles, llr_model_checked, llr_bench_checked, pt_words,
               frames_seen);
      finish_run();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 10.0;
    initialize();

    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(RING_OFFSET_NS);
        forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
      end
      forever begin
        @(posedge clk);
        core_edge_work();
      end
      forever begin
        @(posedge ring_clk);
        ring_edge_work();
      end
      begin
        #(2.0 * ring_period_ns);
        run_sequence();
      end
      begin
        #(400_000.0);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
  end

endmodule
