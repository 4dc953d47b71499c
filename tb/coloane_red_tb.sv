// =============================================================================
// coloane_red_tb.sv : self-checking top-level testbench of Coloane-RED
// =============================================================================

`timescale 1ns / 1ps

module coloane_red_tb;

  // ===========================================================================
  // Records
  // ===========================================================================

  localparam int RECORD_WIDTH = 356;
  localparam int DEPTH        = 16384;
  localparam int FLITS        = 16384;
  localparam int CREDITS      = 12;
  localparam int WATCHDOG     = 4000;
  localparam int CYCLE_LIMIT  = 200000;
  localparam int TRIGGER_WAIT = 3000;
  localparam int TAIL         = 64;
  localparam int ERROR_LIMIT  = 8;
  localparam int BEAT_WIDTH   = 305;

  // specification limits
  localparam int  LATENCY_LIMIT  = 11;
  localparam real INTERVAL_LIMIT = 4.0;

  typedef struct packed {
    logic [3:0]   op;
    logic [15:0]  gap;
    logic [15:0]  flit;
    logic [3:0]   last;
    logic [3:0]   first;
    logic [7:0]   count;
    logic [3:0]   kind;
    logic [3:0]   format;
    logic [7:0]   source;
    logic [31:0]  group;
    logic [255:0] data;
  } record_t;

  // stimulus operations
  localparam logic [3:0] OP_END    = 4'd0;
  localparam logic [3:0] OP_BEAT   = 4'd1;
  localparam logic [3:0] OP_RESET  = 4'd2;
  localparam logic [3:0] OP_READY  = 4'd3;
  localparam logic [3:0] OP_TURN   = 4'd4;
  localparam logic [3:0] OP_WAIT   = 4'd5;
  localparam logic [3:0] OP_MARK   = 4'd6;
  localparam logic [3:0] OP_RESUME = 4'd7;
  localparam logic [3:0] OP_JUNK   = 4'd8;

  // expected stream entries
  localparam logic [3:0] EXPECT_END     = 4'd0;
  localparam logic [3:0] EXPECT_BEAT    = 4'd1;
  localparam logic [3:0] EXPECT_SEGMENT = 4'd2;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_STALL    = 3;

  localparam int TRIGGER_NOW             = 0;
  localparam int TRIGGER_EGRESS_MID_FLIT = 1;
  localparam int TRIGGER_NO_CREDIT       = 2;

  localparam int RESET_WAIT  = 0;
  localparam int RESET_DELAY = 1;
  localparam int RESET_LOW   = 2;

  logic [RECORD_WIDTH-1:0] stimulus [DEPTH];
  logic [RECORD_WIDTH-1:0] expected [DEPTH];

  // ===========================================================================
  // Clock and design
  // ===========================================================================

  real  period_ns;
  real  high_ns;
  real  low_ns;
  logic clk;
  int   cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic         rst_n;
  logic         ing_valid;
  logic         ing_first;
  logic [255:0] ing_data;
  logic [31:0]  ing_group;
  logic [4:0]   ing_source;
  logic [1:0]   ing_format;
  logic [5:0]   ing_count;
  logic [1:0]   ing_type;
  logic         ing_credit;
  logic         ing_link_up;
  logic         egr_valid;
  logic         egr_ready;
  logic         egr_first;
  logic         egr_last;
  logic [255:0] egr_data;
  logic [31:0]  egr_group;
  logic [4:0]   egr_source;
  logic [1:0]   egr_format;
  logic [5:0]   egr_count;
  logic [1:0]   egr_kind;
  logic         egr_link_up;
  logic [15:0]  scan_out;

  coloane_red dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .ing_valid   (ing_valid),
    .ing_first   (ing_first),
    .ing_data    (ing_data),
    .ing_group   (ing_group),
    .ing_source  (ing_source),
    .ing_format  (ing_format),
    .ing_count   (ing_count),
    .ing_type    (ing_type),
    .ing_credit  (ing_credit),
    .ing_link_up (ing_link_up),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_first   (egr_first),
    .egr_last    (egr_last),
    .egr_data    (egr_data),
    .egr_group   (egr_group),
    .egr_source  (egr_source),
    .egr_format  (egr_format),
    .egr_count   (egr_count),
    .egr_kind    (egr_kind),
    .egr_link_up (egr_link_up)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string                 test_name;
  string                 case_name;
  int                    seed;
  int                    errors;
  bit                    finished;
  bit                    checks_armed;
  int                    progress_cycle;
  logic [31:0]           random_state;

  // sender
  int                    stimulus_pointer;
  int                    credits;
  int                    outstanding;
  int                    credit_due [8];
  int                    turnaround;
  int                    gap_left;
  bit                    gap_loaded;
  bit                    junk_mode;
  bit                    sender_done;
  bit                    ing_link_previous;
  int                    wait_phase;
  int                    wait_left;
  int                    beats_sent;
  int                    last_beat_cycle [FLITS];

  // reset control
  bit                    reset_armed;
  int                    reset_phase;
  int                    reset_trigger;
  int                    reset_delay;
  int                    reset_low;
  int                    reset_armed_cycle;
  int                    reset_low_cycles;
  int                    reset_high_cycles;
  bit                    reset_requested;
  bit                    ing_link_fell;
  bit                    egr_link_fell;

  // egress sink
  int                    expected_pointer;
  int                    ready_mode;
  int                    ready_param;
  int                    ready_saved_mode;
  int                    ready_saved_param;
  int                    stall_left;
  int                    periodic_count;
  bit                    egr_ready_now;
  bit                    hold_pending;
  bit                    mid_flit;
  bit                    egr_link_previous;
  int                    beats_taken;
  int                    flits_taken;
  int                    tail_left;
  logic [BEAT_WIDTH-1:0] held_beat;

  // figures
  int                    latency_max;
  int                    latency_seen;
  int                    latency_pointer;
  bit                    window_on;
  int                    window_first;
  int                    window_last;
  int                    window_flits;
  bit                    window_used;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    real interval;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s: %0d cycles, %0d beats in, %0d beats and %0d flits out",
             case_name, cycle, beats_sent, beats_taken, flits_taken);

    // figures and their limits
    if (window_used) begin
      if (window_flits < 2) begin
        errors++;
        $display("BENCH ERROR: the throughput window holds fewer than two flits");
      end else begin
        interval = real'(window_last - window_first) / real'(window_flits);
        $display("FIGURE flit_interval_cycles %0.2f", interval);
        if (interval > INTERVAL_LIMIT) begin
          errors++;
          $display("BENCH ERROR: flit interval %0.2f cycles is above %0.1f", interval, INTERVAL_LIMIT);
        end
      end
    end
    if (latency_seen > 0) begin
      $display("FIGURE result_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) begin
        errors++;
        $display("BENCH ERROR: result latency %0d cycles is above %0d", latency_max, LATENCY_LIMIT);
      end
    end else if (test_name == "latency") begin
      errors++;
      $display("BENCH ERROR: no uncontended result was measured");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    random_state = 32'h1F2E3D4C ^ (seed * 32'h9E3779B9) ^ case_name.len();

    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s.stim.hex", case_name), stimulus);
    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expected);
    if (stimulus[0] == '0 || expected[0] == '0) begin
      $display("BENCH ERROR: no cases for test %s", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    errors            = 0;
    finished          = 1'b0;
    checks_armed      = 1'b0;
    progress_cycle    = 0;
    stimulus_pointer  = 0;
    credits           = 0;
    outstanding       = 0;
    turnaround        = 1;
    gap_left          = 0;
    gap_loaded        = 1'b0;
    junk_mode         = 1'b0;
    sender_done       = 1'b0;
    ing_link_previous = 1'b0;
    wait_phase        = 0;
    wait_left         = 0;
    beats_sent        = 0;
    reset_armed       = 1'b0;
    reset_phase       = RESET_WAIT;
    reset_trigger     = 0;
    reset_delay       = 0;
    reset_low         = 0;
    reset_armed_cycle = 0;
    reset_low_cycles  = 0;
    reset_high_cycles = 0;
    reset_requested   = 1'b1;
    expected_pointer  = 0;
    ready_mode        = READY_HIGH;
    ready_param       = 0;
    ready_saved_mode  = READY_HIGH;
    ready_saved_param = 0;
    stall_left        = 0;
    periodic_count    = 0;
    egr_ready_now     = 1'b1;
    hold_pending      = 1'b0;
    mid_flit          = 1'b0;
    egr_link_previous = 1'b0;
    beats_taken       = 0;
    flits_taken       = 0;
    tail_left         = TAIL;
    held_beat         = '0;
    latency_max       = 0;
    latency_seen      = 0;
    latency_pointer   = -1;
    window_on         = 1'b0;
    window_first      = -1;
    window_last       = 0;
    window_flits      = 0;
    window_used       = 1'b0;
    for (int i = 0; i < 8; i++) begin
      credit_due[i] = 0;
    end
    for (int i = 0; i < FLITS; i++) begin
      last_beat_cycle[i] = 0;
    end

    // power-on reset
    rst_n       = 1'b0;
    reset_armed = 1'b1;
    reset_phase = RESET_LOW;
    reset_low   = 10;
    egr_ready   = 1'b0;
    idle_ingress(1'b0);
  end

  // ===========================================================================
  // Ingress drive
  // ===========================================================================

  task automatic idle_ingress(input bit noise);
    ing_valid = 1'b0;
    if (noise) begin
      ing_first  = next_random() & 1;
      ing_data   = random_wide();
      ing_group  = next_random();
      ing_source = next_random();
      ing_format = next_random();
      ing_count  = next_random();
      ing_type   = next_random();
    end else if (!checks_armed) begin
      ing_first  = 1'b0;
      ing_data   = '0;
      ing_group  = '0;
      ing_source = '0;
      ing_format = '0;
      ing_count  = '0;
      ing_type   = '0;
    end
  endtask

  task automatic drive_beat(input record_t beat);
    ing_valid  = 1'b1;
    ing_first  = beat.first[0];
    ing_data   = beat.data;
    ing_group  = beat.group;
    ing_source = beat.source[4:0];
    ing_format = beat.format[1:0];
    ing_count  = beat.count[5:0];
    ing_type   = beat.kind[1:0];
  endtask

  // ===========================================================================
  // Link and reset observation
  // ===========================================================================

  task automatic observe_links();
    ing_link_fell = 1'b0;
    egr_link_fell = 1'b0;
    if (!checks_armed) begin
      if (!rst_n && reset_low_cycles >= 4) begin
        checks_armed      = 1'b1;
        ing_link_previous = ing_link_up;
        egr_link_previous = egr_link_up;
      end
    end
    if (!checks_armed) begin
      return;
    end

    // Both links follow the third or fourth edge after rst_n moves.
    if (ing_link_up !== egr_link_up) begin
      fail($sformatf("ing_link_up %0b and egr_link_up %0b differ", ing_link_up, egr_link_up));
    end
    if (rst_n && reset_high_cycles == 3 && !ing_link_up) begin
      fail("ing_link_up still low at the fourth edge after rst_n rose");
    end
    if (!rst_n && reset_low_cycles >= 3) begin
      if (ing_link_up || egr_link_up || ing_credit || egr_valid) begin
        fail($sformatf("in reset: ing_link_up %0b egr_link_up %0b ing_credit %0b egr_valid %0b",
                       ing_link_up, egr_link_up, ing_credit, egr_valid));
      end
    end

    if (ing_link_previous && !ing_link_up) begin
      ing_link_fell = 1'b1;
      if (!reset_requested) begin
        fail("ing_link_up fell without a reset");
      end
    end
    if (egr_link_previous && !egr_link_up) begin
      egr_link_fell = 1'b1;
      if (!reset_requested) begin
        fail("egr_link_up fell without a reset");
      end
    end
    if (ing_credit && !ing_link_up) begin
      fail("ing_credit pulse while ing_link_up is low");
    end
    if (egr_valid && !egr_link_up) begin
      fail("egr_valid while egr_link_up is low");
    end
  endtask

  // ===========================================================================
  // Reset control
  // ===========================================================================

  task automatic reset_control();
    bit fire;
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
    end
    if (!reset_armed) begin
      return;
    end
    progress_cycle = cycle;
    case (reset_phase)
      RESET_WAIT: begin
        case (reset_trigger)
          TRIGGER_EGRESS_MID_FLIT: fire = mid_flit;
          TRIGGER_NO_CREDIT:       fire = outstanding == CREDITS;
          default:                 fire = 1'b1;
        endcase
        if (!fire && cycle - reset_armed_cycle > TRIGGER_WAIT) begin
          fail($sformatf("reset trigger %0d never reached", reset_trigger));
          fire = 1'b1;
        end
        if (fire && reset_delay == 0) begin
          rst_n           = 1'b0;
          reset_requested = 1'b1;
          reset_phase     = RESET_LOW;
        end else if (fire) begin
          reset_phase = RESET_DELAY;
        end
      end
      RESET_DELAY: begin
        reset_delay--;
        if (reset_delay == 0) begin
          rst_n           = 1'b0;
          reset_requested = 1'b1;
          reset_phase     = RESET_LOW;
        end
      end
      RESET_LOW: begin
        reset_low--;
        if (reset_low == 0) begin
          if (ing_link_up || egr_link_up) begin
            fail("link still up at the end of the reset pulse");
          end
          rst_n       = 1'b1;
          reset_armed = 1'b0;
          reset_phase = RESET_WAIT;
        end
      end
      default: reset_phase = RESET_WAIT;
    endcase
  endtask

  // ===========================================================================
  // Sender
  // ===========================================================================

  task automatic skip_to_resume();
    record_t entry;
    while (1) begin
      entry = record_t'(stimulus[stimulus_pointer]);
      if (entry.op == OP_RESUME) begin
        stimulus_pointer++;
        break;
      end
      if (entry.op == OP_END) begin
        fail("reset without a resume point");
        break;
      end
      stimulus_pointer++;
    end
    gap_loaded = 1'b0;
    wait_phase = 0;
  endtask

  task automatic sender();
    record_t entry;
    int      slot;
    bit      sent;

    if (!checks_armed) begin
      idle_ingress(junk_mode);
      return;
    end

    // link state
    if (ing_link_fell) begin
      credits     = 0;
      outstanding = 0;
      for (int i = 0; i < 8; i++) begin
        credit_due[i] = 0;
      end
      skip_to_resume();
    end
    if (ing_link_up && !ing_link_previous) begin
      credits         = CREDITS;
      outstanding     = 0;
      reset_requested = 1'b0;
      for (int i = 0; i < 8; i++) begin
        credit_due[i] = 0;
      end
    end

    // credit return
    if (ing_credit && ing_link_up) begin
      progress_cycle = cycle;
      if (outstanding == 0) begin
        fail("credit returned with no beat outstanding");
      end else begin
        outstanding--;
        credit_due[(cycle + turnaround) % 8]++;
      end
    end
    slot = cycle % 8;
    credits += credit_due[slot];
    credit_due[slot] = 0;

    ing_link_previous = ing_link_up;
    sent = 1'b0;

    while (!sent) begin
      entry = record_t'(stimulus[stimulus_pointer]);
      case (entry.op)
        OP_BEAT: begin
          if (!gap_loaded) begin
            gap_left   = entry.gap;
            gap_loaded = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            progress_cycle = cycle;
            break;
          end
          if (!ing_link_up || credits == 0) begin
            break;
          end
          drive_beat(entry);
          sent = 1'b1;
          credits--;
          outstanding++;
          beats_sent++;
          progress_cycle = cycle;
          if (entry.last[0]) begin
            last_beat_cycle[entry.flit] = cycle;
            if (window_on) begin
              if (window_first < 0) begin
                window_first = cycle;
              end else begin
                window_flits++;
              end
              window_last = cycle;
            end
          end
          gap_loaded = 1'b0;
          stimulus_pointer++;
        end
        OP_RESET: begin
          reset_armed       = 1'b1;
          reset_phase       = RESET_WAIT;
          reset_low         = entry.gap;
          reset_delay       = entry.flit;
          reset_trigger     = entry.count;
          reset_armed_cycle = cycle;
          stimulus_pointer++;
        end
        OP_RESUME: begin
          // Stay here until the link falls, which moves past this record.
          break;
        end
        OP_READY: begin
          if (entry.gap == READY_STALL) begin
            if (stall_left == 0) begin
              ready_saved_mode  = ready_mode;
              ready_saved_param = ready_param;
            end
            stall_left = entry.flit;
            ready_mode = READY_STALL;
          end else begin
            stall_left  = 0;
            ready_mode  = entry.gap;
            ready_param = entry.flit;
          end
          periodic_count = 0;
          stimulus_pointer++;
        end
        OP_TURN: begin
          turnaround = entry.gap;
          stimulus_pointer++;
        end
        OP_JUNK: begin
          junk_mode = entry.gap[0];
          stimulus_pointer++;
        end
        OP_MARK: begin
          window_on = entry.gap == 1;
          if (window_on) begin
            window_used = 1'b1;
          end
          stimulus_pointer++;
        end
        OP_WAIT: begin
          if (wait_phase == 0) begin
            if (expected_pointer >= entry.gap && outstanding == 0 && credits == CREDITS
                && ing_link_up) begin
              wait_phase = 1;
              wait_left  = entry.flit;
            end else begin
              break;
            end
          end
          if (wait_left > 0) begin
            wait_left--;
            progress_cycle = cycle;
            break;
          end
          wait_phase = 0;
          stimulus_pointer++;
        end
        default: begin
          sender_done = 1'b1;
          break;
        end
      endcase
    end

    if (!sent) begin
      idle_ingress(junk_mode);
      if (junk_mode && !ing_link_up) begin
        // Random beats while the link is down, which the block must ignore.
        ing_valid = next_random() & 1;
      end
    end
  endtask

  // ===========================================================================
  // Egress sink
  // ===========================================================================

  task automatic choose_ready();
    case (ready_mode)
      READY_RANDOM: egr_ready_now = (next_random() & 255) < ready_param;
      READY_PERIODIC: begin
        egr_ready_now = periodic_count < (ready_param & 255);
        periodic_count++;
        if (periodic_count >= (ready_param & 255) + (ready_param >> 8)) begin
          periodic_count = 0;
        end
      end
      READY_STALL: begin
        egr_ready_now = 1'b0;
        progress_cycle = cycle;
        if (stall_left > 0) begin
          stall_left--;
        end
        if (stall_left == 0) begin
          ready_mode  = ready_saved_mode;
          ready_param = ready_saved_param;
        end
      end
      default: egr_ready_now = 1'b1;
    endcase
  endtask

  function automatic logic [BEAT_WIDTH-1:0] egress_beat();
    return {egr_first, egr_last, egr_kind, egr_group, egr_source, egr_format, egr_count, egr_data};
  endfunction

  function automatic string header_text(input logic [3:0] kind, input logic [31:0] group,
                                        input logic [7:0] source, input logic [3:0] format,
                                        input logic [7:0] count, input logic first, input logic last);
    return $sformatf("kind %0d group %08h source %0d format %0d count %0d first %0b last %0b",
                     kind, group, source, format, count, first, last);
  endfunction

  task automatic skip_segment();
    record_t entry;
    while (1) begin
      entry = record_t'(expected[expected_pointer]);
      if (entry.op != EXPECT_BEAT) begin
        break;
      end
      expected_pointer++;
    end
    if (entry.op == EXPECT_SEGMENT) begin
      expected_pointer++;
    end else begin
      fail("egress reset without a segment boundary in the expected stream");
    end
  endtask

  task automatic sink();
    record_t               entry;
    logic [BEAT_WIDTH-1:0] beat;

    choose_ready();
    egr_ready = egr_ready_now;
    if (!checks_armed) begin
      return;
    end

    if (egr_link_fell) begin
      hold_pending = 1'b0;
      mid_flit     = 1'b0;
      skip_segment();
    end
    egr_link_previous = egr_link_up;

    beat = egress_beat();
    if (hold_pending) begin
      if (!egr_valid) begin
        fail("egr_valid fell before the beat was taken");
      end else if (beat != held_beat) begin
        fail("egress beat changed while waiting for egr_ready");
      end
    end
    hold_pending = 1'b0;

    if (!egr_valid) begin
      return;
    end
    entry = record_t'(expected[expected_pointer]);
    if (entry.op != EXPECT_BEAT) begin
      fail($sformatf("unexpected egress beat: kind %0d group %08h source %0d format %0d count %0d first %0b last %0b",
                     egr_kind, egr_group, egr_source, egr_format, egr_count, egr_first, egr_last));
      return;
    end

    if (entry.first[0] && entry.gap[0] && latency_pointer != expected_pointer) begin
      latency_pointer = expected_pointer;
      latency_seen++;
      if (cycle - last_beat_cycle[entry.flit] > latency_max) begin
        latency_max = cycle - last_beat_cycle[entry.flit];
      end
    end

    if (egr_first !== entry.first[0] || egr_last !== entry.last[0] || egr_kind !== entry.kind[1:0]
        || egr_group !== entry.group || egr_source !== entry.source[4:0]
        || egr_format !== entry.format[1:0] || egr_count !== entry.count[5:0]) begin
      fail($sformatf("egress header at expected beat %0d (flit %0d): expected %s, seen %s",
                     expected_pointer, entry.flit,
                     header_text(entry.kind, entry.group, entry.source, entry.format, entry.count,
                                 entry.first[0], entry.last[0]),
                     header_text(egr_kind, egr_group, egr_source, egr_format, egr_count,
                                 egr_first, egr_last)));
    end
    if (egr_data !== entry.data) begin
      for (int i = 0; i < 8; i++) begin
        if (egr_data[32*i +: 32] !== entry.data[32*i +: 32]) begin
          fail($sformatf("egress data at expected beat %0d (flit %0d, kind %0d, format %0d) word %0d: expected %08h seen %08h",
                         expected_pointer, entry.flit, entry.kind, entry.format, i,
                         entry.data[32*i +: 32], egr_data[32*i +: 32]));
          break;
        end
      end
    end

    if (egr_ready_now) begin
      expected_pointer++;
      beats_taken++;
      progress_cycle = cycle;
      mid_flit = !egr_last;
      if (egr_last) begin
        flits_taken++;
      end
    end else begin
      hold_pending = 1'b1;
      held_beat    = beat;
    end
  endtask

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(negedge clk) begin
    record_t tail;
    if (!finished) begin
      observe_links();
      reset_control();
      sink();
      sender();

      tail = record_t'(expected[expected_pointer]);
      if (sender_done && tail.op == EXPECT_END && outstanding == 0 && credits == CREDITS
          && !reset_armed) begin
        progress_cycle = cycle;
        if (tail_left == 0) begin
          finish_run();
        end else begin
          tail_left--;
        end
      end
      if (cycle - progress_cycle > WATCHDOG) begin
        fail($sformatf("watchdog: stimulus %0d, expected %0d, credits %0d, outstanding %0d, ready mode %0d",
                       stimulus_pointer, expected_pointer, credits, outstanding, ready_mode));
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit");
        finish_run();
      end
    end
  end

endmodule
