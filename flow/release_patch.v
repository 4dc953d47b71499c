// =============================================================================
// release_patch.v : group release logic of the release 1.2 ECO
// =============================================================================

// Flip-flop outputs arrive as the scan flip-flops' QN, so every *_n input is
// the register inverted. Inputs ending in _d are release 1.1's next-state
// nets, which the ECO takes off their D pins and passes through here, and
// port_slot is release 1.1's hash of port_group.
// Synthesis recodes the decision register one-hot, with ALLOCATE on bit 4,
// WRITE on bit 5 and, in release 1.2, RELEASE on bit 7.
module release_patch (
  // Ingress port registers
  input  wire [31:0] port_group_n,
  input  wire [31:0] port_data_n,
  input  wire [1:0]  port_type_n,
  input  wire [5:0]  port_slot,
  output wire [31:0] port_key,
  output wire [5:0]  port_slot_eco,
  output wire        port_release,

  // Flit queue and issue
  input  wire [11:0] queue_release_n,
  input  wire [3:0]  queue_read_n,
  input  wire        issue_n,
  input  wire        flit_release_n,
  output wire        flit_release_d,

  // Decision registers
  input  wire        rst_n,
  input  wire        decide_stage_n,
  input  wire        decided_n,
  input  wire [7:1]  decision_n,
  input  wire        complete_n,
  input  wire [6:1]  decision_d,
  input  wire        complete_d,
  output wire        release_decision_d,
  output wire [6:1]  decision_d_eco,
  output wire        complete_d_eco,

  // Valid bits
  input  wire [1:0]  flit_type_n,
  input  wire [5:0]  flit_slot_n,
  input  wire [31:0] flit_group_n,
  input  wire [31:0] tag_group,
  input  wire [63:0] valid_n,
  input  wire [63:0] valid_d,
  output wire [63:0] valid_d_eco,

  // OPEN_GROUPS
  input  wire [6:0]  open_groups_n,
  input  wire [6:0]  open_groups_d,
  output wire [6:0]  open_groups_d_eco
);

  // ---------------------------------------------------------------------------
  // Release recognition and key select
  // ---------------------------------------------------------------------------

  wire [31:0] port_group = ~port_group_n;
  wire [31:0] port_data  = ~port_data_n;
  wire [1:0]  port_type  = ~port_type_n;
  wire [5:0]  data_slot;

  assign port_release = (port_type == 2'd1) & (port_group == 32'h0000_0011);
  assign port_key     = port_release ? port_data : port_group;

  // The slot of the data word is hashed beside release 1.1's port_slot and
  // selected after it, so that the compare does not lengthen the issue path.
  assign data_slot     = port_data[5:0] ^ port_data[11:6] ^ port_data[17:12] ^ port_data[23:18]
                       ^ port_data[29:24] ^ {4'd0, port_data[31:30]};
  assign port_slot_eco = port_release ? data_slot : port_slot;

  // ---------------------------------------------------------------------------
  // Issued flag
  // ---------------------------------------------------------------------------

  // Queue indexes 12 to 15 never occur. They read 0, as in the synthesized
  // RTL, so that equivalence holds in every state.
  wire [11:0] queue_release = ~queue_release_n;
  wire [3:0]  queue_read    = ~queue_read_n;
  wire        head_release  = (queue_read < 4'd12) & queue_release[queue_read];

  assign flit_release_d = ~issue_n ? head_release : ~flit_release_n;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  wire        rst          = ~rst_n;
  wire        decide_stage = ~decide_stage_n;
  wire        decided      = ~decided_n;
  wire [7:1]  decision     = ~decision_n;
  wire        complete     = ~complete_n;
  wire        flit_release = ~flit_release_n;
  wire [1:0]  flit_type    = ~flit_type_n;
  wire [5:0]  flit_slot    = ~flit_slot_n;
  wire [31:0] flit_group   = ~flit_group_n;
  wire [63:0] valid        = ~valid_n;

  wire releasing = decide_stage & flit_release & (flit_type == 2'd1);
  wire hit       = valid[flit_slot] & (tag_group == flit_group);

  // A configuration write with the release flag is decided as RELEASE in
  // place of WRITE, so release 1.1's codes are held off in its decide cycle.
  assign release_decision_d = ~rst & (decide_stage ? flit_release & (flit_type == 2'd1) : decision[7]);
  assign decision_d_eco     = decision_d & {6{~releasing}};
  assign complete_d_eco     = (releasing & ~rst) ? hit : complete_d;

  // ---------------------------------------------------------------------------
  // Valid bits and OPEN_GROUPS
  // ---------------------------------------------------------------------------

  wire release_hit = decision[7] & complete;

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : clear
      assign valid_d_eco[slot] = valid_d[slot] & ~(release_hit & (flit_slot == slot));
    end
  endgenerate

  wire flush  = decided & decision[5] & (flit_group == 32'h0000_0010);
  wire opened = decided & decision[4] & ~complete;
  wire closed = decided & release_hit & ~rst & ~flush & ~opened;

  assign open_groups_d_eco = closed ? ~open_groups_n - 7'd1 : open_groups_d;

endmodule
