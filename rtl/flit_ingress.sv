// =============================================================================
// flit_ingress.sv : ingress port, staging buffer, credits and issue
// =============================================================================

module flit_ingress
  import coloane_red_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ingress link
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic [255:0] ing_data,
  input  logic [31:0]  ing_group,
  input  logic [4:0]   ing_source,
  input  logic [1:0]   ing_format,
  input  logic [5:0]   ing_count,
  input  logic [1:0]   ing_type,
  output logic         ing_credit,
  output logic         ing_link_up,

  // Egress room
  input  logic [3:0]   result_free,
  input  logic         header_free,

  // Row that reaches the lane write register next cycle
  input  logic         landing_wrote,
  input  logic [5:0]   landing_slot,
  input  logic [1:0]   landing_row,

  // Issue cycle
  output logic         issue,
  output logic [5:0]   issue_slot,
  output logic         issue_lanes,
  output logic         issue_collide,
  output logic [2:0]   issue_need,
  output logic         pending,

  // Issued flit, held until the next issue
  output logic [31:0]  flit_group,
  output logic [4:0]   flit_source,
  output logic [1:0]   flit_format,
  output logic [5:0]   flit_count,
  output logic [1:0]   flit_type,
  output logic         flit_release,
  output logic [5:0]   flit_slot,
  output logic         flit_eligible,
  output logic         flit_short,
  output logic [2:0]   flit_beats,

  // Row stream, one row a cycle after issue
  output logic         row_valid,
  output logic [1:0]   row_number,
  output logic [7:0]   row_lanes,
  output logic [255:0] row_elements,
  output logic [255:0] row_beat
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         port_valid;
  logic         port_first;
  logic [255:0] port_data;
  logic [31:0]  port_group;
  logic [4:0]   port_source;
  logic [1:0]   port_format;
  logic [5:0]   port_count;
  logic [1:0]   port_type;

  // Beats are taken only while the link is up.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ing_valid & ing_link_up;
    end
    port_first  <= ing_first;
    port_data   <= ing_data;
    port_group  <= ing_group;
    port_source <= ing_source;
    port_format <= ing_format;
    port_count  <= ing_count;
    port_type   <= ing_type;
  end

  always_ff @(posedge clk) begin
    ing_link_up <= ~rst;
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic       port_config;
  logic       port_short;
  logic [2:0] port_need;
  logic       port_eligible;
  logic [5:0] port_slot;
  logic        port_release;
  logic [31:0] port_key;

  // A release takes its slot and group from the data word, so that the
  // table is read and compared for the group that it names.
  assign port_release  = (port_type == TYPE_WRITE) & (port_group == ADDRESS_RELEASE);
  assign port_key      = port_release ? port_data[31:0] : port_group;

  assign port_config   = (port_type == TYPE_WRITE) | (port_type == TYPE_READ);
  assign port_short    = ~port_config & ((port_format == FORMAT_FP16) | (port_format == FORMAT_BF16));
  assign port_need     = port_config ? 3'd1 : (port_short ? 3'd2 : 3'd4);
  assign port_eligible = (port_type == TYPE_CONTRIBUTE) & (port_format != FORMAT_RESERVED)
                       & (port_count != 6'd0) & (port_count <= 6'd32);
  assign port_slot     = group_slot(port_key);

  // ---------------------------------------------------------------------------
  // Flit framing
  // ---------------------------------------------------------------------------

  logic       open;
  logic [2:0] open_beats;
  logic [2:0] open_need;
  logic [3:0] open_entry;

  logic       beat_start;
  logic       beat_continue;
  logic       beat_stray;
  logic       beat_accept;
  logic       close_cut;
  logic       close_full;
  logic       close_single;

  assign beat_start    = port_valid & port_first;
  assign beat_continue = port_valid & ~port_first & open;
  assign beat_stray    = port_valid & ~port_first & ~open;
  assign beat_accept   = beat_start | beat_continue;

  // A header beat while a flit is open cuts that flit short.
  assign close_cut     = beat_start & open;
  assign close_full    = beat_continue & (open_beats + 3'd1 == open_need);
  assign close_single  = beat_start & (port_need == 3'd1);

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  logic       control_clock;
  logic       control_enable;
  logic [3:0] queue_count;
  logic [4:0] credit_pending;
  logic [1:0] interval;
  logic       sequence_active;
  logic       pending_next;

  assign control_enable = port_valid | pending | sequence_active | (credit_pending != 5'd0) | (interval != 2'd0) | ing_credit;

  clock_gate control_gate (
    .clk       (clk),
    .enable    (control_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  // ---------------------------------------------------------------------------
  // Flit queue
  // ---------------------------------------------------------------------------

  logic [31:0] queue_group    [QUEUE_FLITS];
  logic [4:0]  queue_source   [QUEUE_FLITS];
  logic [1:0]  queue_format   [QUEUE_FLITS];
  logic [5:0]  queue_elements [QUEUE_FLITS];
  logic [1:0]  queue_type     [QUEUE_FLITS];
  logic        queue_release  [QUEUE_FLITS];
  logic [5:0]  queue_slot     [QUEUE_FLITS];
  logic        queue_eligible [QUEUE_FLITS];
  logic        queue_short    [QUEUE_FLITS];
  logic [2:0]  queue_beats    [QUEUE_FLITS];
  logic        queue_cut      [QUEUE_FLITS];
  logic        queue_done     [QUEUE_FLITS];

  logic [3:0]  queue_write;
  logic [3:0]  queue_read;

  for (genvar e = 0; e < QUEUE_FLITS; e++) begin : entry

    logic        header_clock;
    logic [31:0] group;
    logic [4:0]  source;
    logic [1:0]  format;
    logic [5:0]  count;
    logic [1:0]  kind;
    logic        release_flag;
    logic [5:0]  hash;
    logic        eligible;
    logic        short;

    clock_gate header_gate (
      .clk       (clk),
      .enable    ((beat_start & (queue_write == 4'(e))) | rst),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    always_ff @(posedge header_clock) begin
      group    <= port_key;
      source   <= port_source;
      format   <= port_format;
      count    <= port_count;
      kind     <= port_type;
      release_flag <= port_release;
      hash     <= port_slot;
      eligible <= port_eligible;
      short    <= port_short;
    end

    assign queue_group[e]    = group;
    assign queue_source[e]   = source;
    assign queue_format[e]   = format;
    assign queue_elements[e] = count;
    assign queue_type[e]     = kind;
    assign queue_release[e]  = release_flag;
    assign queue_slot[e]     = hash;
    assign queue_eligible[e] = eligible;
    assign queue_short[e]    = short;

  end

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------

  logic [255:0] stage_beat [STAGE_BEATS];
  logic [3:0]   stage_write;
  logic [3:0]   stage_head;

  for (genvar e = 0; e < STAGE_BEATS; e++) begin : slot

    logic         beat_clock;
    logic [255:0] beat;

    clock_gate beat_gate (
      .clk       (clk),
      .enable    ((beat_accept & (stage_write == 4'(e))) | rst),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat <= port_data;
    end

    assign stage_beat[e] = beat;

  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic       head_done;
  logic [1:0] head_type;
  logic [2:0] head_beats;
  logic       head_closing;
  logic       head_done_next;
  logic [1:0] head_type_next;
  logic [2:0] head_beats_next;
  logic [2:0] need_next;
  logic       room_next;
  logic       issue_next;

  function automatic logic [3:0] wrap_add(input logic [3:0] base, input logic [2:0] step);
    logic [4:0] sum;
    sum = {1'b0, base} + {2'b00, step};
    return (sum >= 5'(STAGE_BEATS)) ? 4'(sum - 5'(STAGE_BEATS)) : sum[3:0];
  endfunction

  assign head_done   = queue_done[queue_read];
  assign head_type   = queue_type[queue_read];
  assign head_beats  = queue_beats[queue_read];
  assign issue_need  = (head_type == TYPE_WRITE) ? 3'd0 : head_beats;

  // Issue is decided one cycle ahead and registered, so that the macro read
  // enables and every unit behind them start from a flip-flop. The head may
  // close in the deciding cycle, so its state is taken from the port side
  // then. Buffer room can only grow by the next cycle.
  logic       head_written;
  logic [5:0] slot_next;
  logic       eligible_next;
  logic       cut_next;
  logic       lanes_next;
  logic       collide_next;

  assign head_written    = beat_start & (queue_write == queue_read);
  assign head_closing    = ((close_cut | close_full) & (open_entry == queue_read)) | (close_single & (queue_write == queue_read));
  assign head_done_next  = head_done | head_closing;
  assign head_type_next  = head_written ? port_type : head_type;
  assign slot_next       = head_written ? port_slot : queue_slot[queue_read];
  assign eligible_next   = head_written ? port_eligible : queue_eligible[queue_read];
  assign cut_next        = head_closing ? (close_cut & (open_entry == queue_read)) : queue_cut[queue_read];
  assign lanes_next      = eligible_next & ~cut_next;

  // A flit that issues seven cycles after a flit of its slot that writes
  // would read each row at the edge that lands it. Its four bank reads are
  // dropped, and every row comes from history 1 instead.
  assign collide_next    = landing_wrote & (landing_row == 2'd0) & (landing_slot == slot_next);

  always_comb begin
    if (close_single & (queue_write == queue_read)) begin
      head_beats_next = 3'd1;
    end else if (close_full & (open_entry == queue_read)) begin
      head_beats_next = open_need;
    end else if (close_cut & (open_entry == queue_read)) begin
      head_beats_next = open_beats;
    end else begin
      head_beats_next = head_beats;
    end
  end

  assign need_next  = (head_type_next == TYPE_WRITE) ? 3'd0 : head_beats_next;
  assign room_next  = ({1'b0, need_next} <= result_free) & ((need_next == 3'd0) | header_free);
  assign issue_next = head_done_next & ~issue & (interval <= 2'd1) & room_next;

  // ---------------------------------------------------------------------------
  // Queue, staging and credit control
  // ---------------------------------------------------------------------------

  logic [4:0] credit_total;
  logic       credit_emit;

  assign credit_total = credit_pending + (issue ? {2'b00, head_beats} : 5'd0) + {4'd0, beat_stray};
  assign credit_emit  = credit_total != 5'd0;
  assign pending_next = (queue_count + {3'd0, beat_start} - {3'd0, issue}) != 4'd0;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      open           <= 1'b0;
      open_beats     <= 3'd0;
      open_need      <= 3'd0;
      open_entry     <= 4'd0;
      queue_write    <= 4'd0;
      queue_read     <= 4'd0;
      queue_count    <= 4'd0;
      stage_write    <= 4'd0;
      stage_head     <= 4'd0;
      interval       <= 2'd0;
      issue          <= 1'b0;
      issue_slot     <= 6'd0;
      issue_lanes    <= 1'b0;
      issue_collide  <= 1'b0;
      credit_pending <= 5'd0;
      ing_credit     <= 1'b0;
      pending        <= 1'b0;
      for (int e = 0; e < QUEUE_FLITS; e++) begin
        queue_done[e]  <= 1'b0;
        queue_cut[e]   <= 1'b0;
        queue_beats[e] <= 3'd0;
      end
    end else begin

      // Framing
      if (beat_start) begin
        open       <= ~close_single;
        open_beats <= 3'd1;
        open_need  <= port_need;
        open_entry <= queue_write;
      end else if (beat_continue) begin
        open       <= ~close_full;
        open_beats <= open_beats + 3'd1;
      end

      // Closing
      if (close_cut) begin
        queue_done[open_entry]  <= 1'b1;
        queue_cut[open_entry]   <= 1'b1;
        queue_beats[open_entry] <= open_beats;
      end
      if (close_full) begin
        queue_done[open_entry]  <= 1'b1;
        queue_cut[open_entry]   <= 1'b0;
        queue_beats[open_entry] <= open_need;
      end
      if (close_single) begin
        queue_done[queue_write]  <= 1'b1;
        queue_cut[queue_write]   <= 1'b0;
        queue_beats[queue_write] <= 3'd1;
      end

      // Queue pointers
      if (beat_start) begin
        queue_write <= (queue_write == 4'(QUEUE_FLITS - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (issue) begin
        queue_done[queue_read] <= 1'b0;
        queue_read             <= (queue_read == 4'(QUEUE_FLITS - 1)) ? 4'd0 : queue_read + 4'd1;
        stage_head             <= wrap_add(stage_head, head_beats);
      end
      queue_count <= queue_count + {3'd0, beat_start} - {3'd0, issue};
      pending     <= pending_next;

      // Staging pointer
      if (beat_accept) begin
        stage_write <= wrap_add(stage_write, 3'd1);
      end

      // Issue interval
      issue <= issue_next;
      if (issue_next) begin
        issue_slot    <= slot_next;
        issue_lanes   <= lanes_next;
        issue_collide <= collide_next;
      end
      if (issue) begin
        interval <= 2'(ISSUE_INTERVAL - 1);
      end else if (interval != 2'd0) begin
        interval <= interval - 2'd1;
      end

      // Credits go back from issue on, one a cycle. No staged beat is read
      // later than the cycle after its credit pulse, and the earliest refill
      // of its slot lands at the end of the second cycle after the pulse.
      credit_pending <= credit_total - {4'd0, credit_emit};
      ing_credit     <= credit_emit;

    end
  end

  // ---------------------------------------------------------------------------
  // Issued flit
  // ---------------------------------------------------------------------------

  logic       flit_clock;
  logic [3:0] flit_first_beat;

  clock_gate flit_gate (
    .clk       (clk),
    .enable    (pending | rst),
    .scan_en   (scan_en),
    .gated_clk (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    if (issue) begin
      flit_group      <= queue_group[queue_read];
      flit_source     <= queue_source[queue_read];
      flit_format     <= queue_format[queue_read];
      flit_count      <= queue_elements[queue_read];
      flit_type       <= head_type;
      flit_release    <= queue_release[queue_read];
      flit_slot       <= issue_slot;
      flit_eligible   <= issue_lanes;
      flit_short      <= queue_short[queue_read];
      flit_beats      <= head_beats;
      flit_first_beat <= stage_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Row sequence
  // ---------------------------------------------------------------------------

  // The staging beat of row j is read into the row register at the end of
  // cycle I+j and widened into the lane operands in the next cycle. The mux
  // select fans out to every staging bit, so it gets a cycle of its own.
  logic       sequence_clock;
  logic [1:0] sequence_step;
  logic [1:0] next_step;
  logic [1:0] read_step;
  logic [3:0] read_index;
  logic       read_follow;
  logic       read_half;
  logic [2:0] head_offset;
  logic [2:0] read_offset;

  function automatic logic [7:0] lanes_of(input logic [5:0] count, input logic [1:0] row);
    logic [7:0] lanes;
    for (int k = 0; k < 8; k++) begin
      lanes[k] = {1'b0, row, 3'(k)} < count;
    end
    return lanes;
  endfunction

  assign next_step   = sequence_step + 2'd1;
  assign read_step   = sequence_step + 2'd2;
  assign head_offset = queue_short[queue_read] ? 3'd0 : 3'd1;
  assign read_offset = flit_short ? {2'b00, read_step[1]} : {1'b0, read_step};
  assign read_follow = sequence_active & (sequence_step != 2'd3);

  clock_gate sequence_gate (
    .clk       (clk),
    .enable    (pending | sequence_active | rst),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  // A two-beat flit reads each beat twice, one half per row.
  always_ff @(posedge sequence_clock) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_step   <= 2'd0;
      row_valid       <= 1'b0;
    end else if (issue) begin
      sequence_active <= 1'b1;
      sequence_step   <= 2'd0;
      row_valid       <= issue_lanes;
    end else if (sequence_active & (sequence_step != 2'd3)) begin
      sequence_step   <= next_step;
      row_valid       <= flit_eligible;
    end else begin
      sequence_active <= 1'b0;
      row_valid       <= 1'b0;
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (issue) begin
      read_index <= wrap_add(stage_head, head_offset);
      read_half  <= 1'b0;
      row_number <= 2'd0;
      row_lanes  <= lanes_of(queue_elements[queue_read], 2'd0);
    end else if (sequence_active & (sequence_step != 2'd3)) begin
      read_index <= wrap_add(flit_first_beat, read_offset);
      read_half  <= flit_short & next_step[0];
      row_number <= next_step;
      row_lanes  <= lanes_of(flit_count, next_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Staging read and widening
  // ---------------------------------------------------------------------------

  logic [3:0] stage_read;
  logic       row_clock;

  assign stage_read = read_follow ? read_index : stage_head;

  clock_gate row_gate (
    .clk       (clk),
    .enable    (head_done | read_follow | rst),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_beat <= stage_beat[stage_read];
  end

  for (genvar k = 0; k < 8; k++) begin : lane

    logic [31:0] raw;

    assign raw = flit_short ? {16'd0, row_beat[128*read_half + 16*k +: 16]} : row_beat[32*k +: 32];

    element_widen widen (
      .format  (flit_format),
      .raw     (raw),
      .element (row_elements[32*k +: 32])
    );

  end

endmodule
