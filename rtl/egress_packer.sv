// =============================================================================
// egress_packer.sv : result buffer, beat packing and egress output
// =============================================================================

module egress_packer
  import coloane_red_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pending,

  // Issue cycle
  input  logic         issue,
  input  logic [2:0]   issue_need,

  // Issued flit
  input  logic [31:0]  flit_group,
  input  logic [4:0]   flit_source,
  input  logic [1:0]   flit_format,
  input  logic [5:0]   flit_count,
  input  logic [1:0]   flit_type,
  input  logic         flit_short,
  input  logic [2:0]   flit_beats,
  input  logic [255:0] row_beat,
  input  logic [31:0]  read_value,

  // Decision
  input  logic         decide_stage,
  input  logic [2:0]   decision_now,
  input  logic         decided,
  input  logic [2:0]   decision,
  input  logic         complete,

  // Rounding unit, input side and output side
  input  logic         round_valid,
  input  logic [6:0]   round_tag,
  input  logic [255:0] round_row,
  input  logic [6:0]   round_tag_out,

  // Room for issue
  output logic [3:0]   alloc_place,
  output logic [3:0]   result_free,
  output logic         header_free,

  // Egress link
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_first,
  output logic         egr_last,
  output logic [255:0] egr_data,
  output logic [31:0]  egr_group,
  output logic [4:0]   egr_source,
  output logic [1:0]   egr_format,
  output logic [5:0]   egr_count,
  output logic [1:0]   egr_kind,
  output logic         egr_link_up
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] wrap_add(input logic [3:0] base, input logic [2:0] step);
    logic [4:0] sum;
    sum = {1'b0, base} + {2'b00, step};
    return (sum >= 5'(RESULT_BEATS)) ? 4'(sum - 5'(RESULT_BEATS)) : sum[3:0];
  endfunction

  function automatic logic [RESULT_BEATS-1:0] one_hot(input logic [3:0] place);
    logic [RESULT_BEATS-1:0] bits;
    for (int e = 0; e < RESULT_BEATS; e++) begin
      bits[e] = place == 4'(e);
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  logic                    control_clock;
  logic                    copy_run;
  logic [RESULT_BEATS-1:0] copy_write;
  logic [RESULT_BEATS-1:0] copy_landed;
  logic [RESULT_BEATS-1:0] result_write;
  logic                    result_pending;
  logic                    pack_write;
  logic [2:0]              header_count;
  logic                    control_enable;

  assign control_enable = pending | decide_stage | decided | copy_run | (result_free != 4'(RESULT_BEATS))
                        | egr_valid | round_valid | result_pending | pack_write
                        | (copy_write != '0) | (copy_landed != '0);

  clock_gate control_gate (
    .clk       (clk),
    .enable    (control_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  // ---------------------------------------------------------------------------
  // Outcome of the decided flit
  // ---------------------------------------------------------------------------

  logic       produce;
  logic [2:0] produce_beats;
  logic [1:0] produce_kind;
  logic       keep_copy;
  logic       unreduced_now;

  assign unreduced_now = (decision_now == DECIDE_CONFLICT) | (decision_now == DECIDE_REJECT);
  assign keep_copy     = (decision == DECIDE_CONFLICT) | (decision == DECIDE_REJECT) | (decision == DECIDE_READ);

  always_comb begin
    produce      = 1'b0;
    produce_kind = KIND_RESULT;
    case (decision)
      DECIDE_ALLOCATE, DECIDE_ADD: begin
        produce      = complete;
        produce_kind = KIND_RESULT;
      end
      DECIDE_CONFLICT: begin
        produce      = 1'b1;
        produce_kind = KIND_RETRY;
      end
      DECIDE_REJECT: begin
        produce      = 1'b1;
        produce_kind = KIND_REJECT;
      end
      DECIDE_READ: begin
        produce      = 1'b1;
        produce_kind = KIND_READ;
      end
      default: begin
        produce      = 1'b0;
        produce_kind = KIND_RESULT;
      end
    endcase
  end

  assign produce_beats = (decision == DECIDE_READ) ? 3'd1 : flit_beats;

  // ---------------------------------------------------------------------------
  // Copy sequence
  // ---------------------------------------------------------------------------

  // Beat 0 of every flit with an egress beat is copied into its reserved
  // entry in the cycle after issue, before the decision is known. Later beats
  // are copied only for unreduced flits. A two-beat flit copies beat 1 two
  // cycles later, when the rows read it.
  logic [1:0] copy_phase;
  logic [3:0] copy_base;
  logic [1:0] phase_beat;
  logic       phase_copies;
  logic       phase_unreduced;

  assign phase_beat      = flit_short ? {1'b0, copy_phase[1]} : copy_phase;
  assign phase_unreduced = decide_stage ? unreduced_now : ((decision == DECIDE_CONFLICT) | (decision == DECIDE_REJECT));
  assign phase_copies    = copy_run & (~flit_short | (copy_phase == 2'd2)) & ({1'b0, phase_beat} < flit_beats) & phase_unreduced;

  // ---------------------------------------------------------------------------
  // Output stage signals
  // ---------------------------------------------------------------------------

  logic [3:0]              send_place;
  logic [2:0]              beat_index;
  logic                    beat_ready;
  logic                    beat_arrives;
  logic                    beat_load;
  logic                    header_valid;
  logic [RESULT_BEATS-1:0] entry_ready;
  logic [RESULT_BEATS-1:0] send_hot;

  assign send_hot     = one_hot(send_place);
  assign header_valid = header_count != 3'd0;
  assign beat_ready   = (entry_ready & send_hot) != '0;
  assign beat_arrives = (result_write & send_hot) != '0;
  assign beat_load    = header_valid & (beat_ready | beat_arrives) & (~egr_valid | egr_ready);

  // ---------------------------------------------------------------------------
  // Header FIFO
  // ---------------------------------------------------------------------------

  logic [31:0] header_group    [HEADER_FLITS];
  logic [4:0]  header_source   [HEADER_FLITS];
  logic [1:0]  header_format   [HEADER_FLITS];
  logic [5:0]  header_elements [HEADER_FLITS];
  logic [1:0]  header_kind     [HEADER_FLITS];
  logic [2:0]  header_beats    [HEADER_FLITS];
  logic [1:0]  header_write;
  logic [1:0]  header_read;
  logic        header_push;
  logic        header_pop;
  logic        read_packet;

  assign header_push = decided & produce;
  assign read_packet = decision == DECIDE_READ;

  for (genvar h = 0; h < HEADER_FLITS; h++) begin : header

    logic        header_clock;
    logic [31:0] group;
    logic [4:0]  source;
    logic [1:0]  format;
    logic [5:0]  count;
    logic [1:0]  kind;
    logic [2:0]  beats;

    clock_gate header_gate (
      .clk       (clk),
      .enable    ((header_push & (header_write == 2'(h))) | rst),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    always_ff @(posedge header_clock) begin
      group  <= flit_group;
      source <= flit_source;
      format <= read_packet ? FORMAT_FP32 : flit_format;
      count  <= read_packet ? 6'd1 : flit_count;
      kind   <= produce_kind;
      beats  <= produce_beats;
    end

    assign header_group[h]    = group;
    assign header_source[h]   = source;
    assign header_format[h]   = format;
    assign header_elements[h] = count;
    assign header_kind[h]     = kind;
    assign header_beats[h]    = beats;

  end

  logic [2:0] head_beats;

  assign head_beats  = header_beats[header_read];
  assign header_pop  = beat_load & (beat_index == head_beats - 3'd1);
  assign header_free = header_count != 3'(HEADER_FLITS);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic [4:0] free_next;

  assign free_next = {1'b0, result_free} - (header_push ? {2'b00, produce_beats} : 5'd0) + {4'd0, beat_load};

  always_ff @(posedge control_clock) begin
    if (rst) begin
      copy_run       <= 1'b0;
      copy_phase     <= 2'd0;
      copy_base      <= 4'd0;
      copy_write     <= '0;
      copy_landed    <= '0;
      result_write   <= '0;
      result_pending <= 1'b0;
      pack_write     <= 1'b0;
      entry_ready    <= '0;
      alloc_place    <= 4'd0;
      result_free    <= 4'(RESULT_BEATS);
      header_write   <= 2'd0;
      header_read    <= 2'd0;
      header_count   <= 3'd0;
      send_place     <= 4'd0;
      beat_index     <= 3'd0;
    end else begin

      // Copies
      if (issue) begin
        copy_run   <= issue_need != 3'd0;
        copy_phase <= 2'd1;
        copy_base  <= alloc_place;
        copy_write <= (issue_need != 3'd0) ? one_hot(alloc_place) : '0;
      end else begin
        copy_run   <= copy_run & (copy_phase != 2'd3);
        copy_phase <= copy_phase + 2'd1;
        copy_write <= phase_copies ? one_hot(wrap_add(copy_base, {1'b0, phase_beat})) : '0;
      end
      copy_landed <= copy_write;

      // Results, one cycle ahead of the rounded row
      result_write   <= (round_valid & ((round_tag[6:5] == FORMAT_FP32) | round_tag[4])) ? one_hot(round_tag[3:0]) : '0;
      result_pending <= round_valid;
      pack_write     <= round_valid & (round_tag[6:5] != FORMAT_FP32) & ~round_tag[4];

      // Entry state
      for (int e = 0; e < RESULT_BEATS; e++) begin
        if (beat_load & send_hot[e]) begin
          entry_ready[e] <= 1'b0;
        end else if (result_write[e] | (copy_landed[e] & keep_copy)) begin
          entry_ready[e] <= 1'b1;
        end
      end

      // Allocation
      if (header_push) begin
        alloc_place  <= wrap_add(alloc_place, produce_beats);
        header_write <= header_write + 2'd1;
      end
      result_free  <= free_next[3:0];
      header_count <= header_count + {2'd0, header_push} - {2'd0, header_pop};

      // Send
      if (beat_load) begin
        send_place <= wrap_add(send_place, 3'd1);
        beat_index <= header_pop ? 3'd0 : beat_index + 3'd1;
      end
      if (header_pop) begin
        header_read <= header_read + 2'd1;
      end

    end
  end

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  logic [255:0] buffer_beat [RESULT_BEATS];
  logic [127:0] pack_half;
  logic [255:0] result_beat;
  logic [255:0] copy_beat;
  logic         pack_clock;

  clock_gate pack_gate (
    .clk       (clk),
    .enable    (pack_write | rst),
    .scan_en   (scan_en),
    .gated_clk (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack_half <= round_row[127:0];
  end

  assign result_beat = (round_tag_out[6:5] == FORMAT_FP32) ? round_row : {round_row[127:0], pack_half};
  assign copy_beat   = (flit_type == TYPE_READ) ? {224'd0, read_value} : row_beat;

  for (genvar e = 0; e < RESULT_BEATS; e++) begin : entry

    logic         beat_clock;
    logic [255:0] beat;

    clock_gate beat_gate (
      .clk       (clk),
      .enable    (copy_write[e] | result_write[e] | rst),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat <= copy_write[e] ? copy_beat : result_beat;
    end

    assign buffer_beat[e] = beat;

  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic output_clock;

  clock_gate output_gate (
    .clk       (clk),
    .enable    (egr_valid | header_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
      egr_last  <= 1'b0;
      egr_kind  <= KIND_RESULT;
    end else if (beat_load) begin
      egr_valid <= 1'b1;
      egr_first <= beat_index == 3'd0;
      egr_last  <= header_pop;
      egr_kind  <= header_kind[header_read];
    end else if (egr_ready) begin
      egr_valid <= 1'b0;
    end
  end

  // A row that finishes its entry in this cycle goes straight to the output
  // register, which saves the buffer cycle on an uncontended result.
  always_ff @(posedge output_clock) begin
    if (beat_load) begin
      egr_data   <= beat_ready ? buffer_beat[send_place] : result_beat;
      egr_group  <= header_group[header_read];
      egr_source <= header_source[header_read];
      egr_format <= header_format[header_read];
      egr_count  <= header_elements[header_read];
    end
  end

  always_ff @(posedge clk) begin
    egr_link_up <= ~rst;
  end

endmodule
