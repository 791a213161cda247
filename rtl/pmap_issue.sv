// ==========================================================================
// pmap_issue.sv  Merge, bank selection and lane assignment
// ==========================================================================

module pmap_issue
  import pmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              check_enable,

  input  logic [DET_LANES-1:0]              head_valid,
  input  link_entry_t [DET_LANES-1:0]       head_entry,
  output logic [DET_LANES-1:0]              head_pop,
  output logic                              marker_head,

  input  logic                              sweep_end_valid,
  input  logic [7:0]                        sweep_end,

  input  logic                              maint_valid,
  input  op_kind_t                          maint_kind,
  input  logic [BANK_W-1:0]                 maint_bank,
  input  logic [ADDRESS_W-1:0]              maint_address,
  output logic                              maint_issued,

  output logic [UPDATE_LANES-1:0]           issue_valid,
  output lane_op_t [UPDATE_LANES-1:0]       issue_op
);

  localparam int HEADS = DET_LANES;
  localparam int LANES = UPDATE_LANES;
  localparam int SOURCES = HEADS + 1;
  localparam int ORDER_W = $clog2(HEADS);
  localparam int WAIT_W = $clog2(MAINT_PRIORITY_WAIT + 1);

  logic [ORDER_W-1:0] round_robin;
  logic [WAIT_W-1:0]  maint_wait;

  // ------------------------------------------------------------------------
  // Head words and late detections
  // ------------------------------------------------------------------------

  logic [BANK_W-1:0]    head_bank [HEADS];
  logic [ADDRESS_W-1:0] head_address [HEADS];
  logic [HEADS-1:0]     detection;
  logic [HEADS-1:0]     late;
  logic [HEADS-1:0]     head_marker;

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      // Only the sign of the distance to the sweep end is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [7:0] distance;
      /* verilator lint_on UNUSEDSIGNAL */

      head_bank[i] = {head_entry[i].azimuth[0], head_entry[i].word};
      head_address[i] = head_entry[i].azimuth[7:1];
      head_marker[i] = head_valid[i] & head_entry[i].marker;
      detection[i] = head_valid[i] & ~head_entry[i].marker;

      distance = sweep_end - head_entry[i].azimuth;
      late[i] = detection[i] & sweep_end_valid & ~distance[7];
    end
  end

  assign marker_head = &head_marker;

  // ------------------------------------------------------------------------
  // Words issued in the previous cycle
  // ------------------------------------------------------------------------

  logic [HEADS-1:0][LANES-1:0] pinned;
  logic [HEADS-1:0]            after_maint;
  logic                        maint_repeat;

  always_comb begin
    maint_repeat = 1'b0;
    for (int i = 0; i < HEADS; i++) begin
      after_maint[i] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        logic match;

        match = issue_valid[l] & (issue_op[l].bank == head_bank[i]) & (issue_op[l].address == head_address[i]);
        pinned[i][l] = match & (issue_op[l].kind == OP_DETECT);
        after_maint[i] = after_maint[i] | (match & (issue_op[l].kind != OP_DETECT));
      end
    end

    for (int l = 0; l < LANES; l++) begin
      maint_repeat = maint_repeat | (issue_valid[l] & (issue_op[l].bank == maint_bank) & (issue_op[l].address == maint_address));
    end
  end

  // ------------------------------------------------------------------------
  // Eligibility and round-robin order
  // ------------------------------------------------------------------------

  logic                         maint_priority;
  logic                         maint_ready;
  logic [HEADS-1:0]             eligible;
  logic [HEADS-1:0][HEADS-1:0]  precedes;
  logic [HEADS-1:0][HEADS-1:0]  same_word;
  logic [HEADS-1:0][HEADS-1:0]  same_bank;

  assign maint_priority = maint_valid & (maint_wait == WAIT_W'(MAINT_PRIORITY_WAIT));
  assign maint_ready = maint_valid & ~maint_repeat;

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      logic blocked;

      blocked = maint_priority & (head_bank[i] == maint_bank);
      eligible[i] = detection[i] & ~late[i] & ~after_maint[i] & ~blocked;

      for (int j = 0; j < HEADS; j++) begin
        logic [ORDER_W-1:0] position_i;
        logic [ORDER_W-1:0] position_j;

        position_i = ORDER_W'(i) - round_robin;
        position_j = ORDER_W'(j) - round_robin;
        precedes[j][i] = (position_j < position_i);
        same_bank[j][i] = (head_bank[j] == head_bank[i]);
        same_word[j][i] = same_bank[j][i] & (head_address[j] == head_address[i]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Merge and bank selection
  // ------------------------------------------------------------------------

  // Bank conflicts need no greedy chain: a head blocked by an earlier head
  // shares its bank with every head that blocked it.
  logic [HEADS-1:0] leader;
  logic [HEADS-1:0] candidate;
  logic [HEADS-1:0] selected;
  logic [HEADS-1:0] member;
  logic             reserved;

  // A lane is held for a waiting maintenance operation even in a cycle in
  // which its word still blocks it, to keep its word compare off the rank.
  assign reserved = maint_priority;

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      leader[i] = eligible[i];
      for (int j = 0; j < HEADS; j++) begin
        if (precedes[j][i] & eligible[j] & same_word[j][i]) begin
          leader[i] = 1'b0;
        end
      end
    end

    for (int i = 0; i < HEADS; i++) begin
      candidate[i] = leader[i];
      for (int j = 0; j < HEADS; j++) begin
        if (precedes[j][i] & leader[j] & same_bank[j][i]) begin
          candidate[i] = 1'b0;
        end
      end
    end

    for (int i = 0; i < HEADS; i++) begin
      int rank;

      rank = int'(reserved);
      for (int j = 0; j < HEADS; j++) begin
        if (precedes[j][i] & candidate[j]) begin
          rank = rank + 1;
        end
      end
      selected[i] = candidate[i] & (rank < LANES);
    end

    for (int i = 0; i < HEADS; i++) begin
      member[i] = 1'b0;
      for (int j = 0; j < HEADS; j++) begin
        member[i] = member[i] | (eligible[i] & precedes[j][i] & selected[j] & same_word[j][i]);
      end
    end
  end

  assign head_pop = selected | member | late;

  // ------------------------------------------------------------------------
  // Maintenance operation
  // ------------------------------------------------------------------------

  always_comb begin
    int   count;
    logic bank_taken;

    count = 0;
    bank_taken = 1'b0;
    for (int i = 0; i < HEADS; i++) begin
      count = count + int'(selected[i]);
      bank_taken = bank_taken | (selected[i] & (head_bank[i] == maint_bank));
    end
    maint_issued = maint_ready & (maint_priority | (~bank_taken & (count < LANES)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_wait <= '0;
    end else if (!maint_valid || maint_issued) begin
      maint_wait <= '0;
    end else if (!maint_priority) begin
      maint_wait <= maint_wait + WAIT_W'(1);
    end
  end

  // ------------------------------------------------------------------------
  // Merged weights
  // ------------------------------------------------------------------------

  logic [RECORDS-1:0][3:0] merged_weight [HEADS];

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      for (int r = 0; r < RECORDS; r++) begin
        merged_weight[i][r] = '0;
        for (int k = 0; k < HEADS; k++) begin
          if (eligible[k] & ((k == i) | same_word[k][i])) begin
            merged_weight[i][r] = merged_weight[i][r] + 4'(head_entry[k].weight[r]);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane assignment
  // ------------------------------------------------------------------------

  // Pinned operations keep the lane of their word. The other operations fill
  // the remaining lanes in head order, the maintenance operation last.
  lane_op_t [SOURCES-1:0]            source_op;
  logic [SOURCES-1:0]                source_free;
  logic [LANES-1:0]                  lane_taken;
  logic [LANES-1:0][SOURCES-1:0]     grant;

  always_comb begin
    for (int s = 0; s < HEADS; s++) begin
      source_op[s].kind = OP_DETECT;
      source_op[s].bank = head_bank[s];
      source_op[s].address = head_address[s];
      source_op[s].weight = merged_weight[s];
      source_op[s].loop = |pinned[s];
      source_free[s] = selected[s] & ~|pinned[s];
    end
    source_op[HEADS].kind = maint_kind;
    source_op[HEADS].bank = maint_bank;
    source_op[HEADS].address = maint_address;
    source_op[HEADS].weight = '0;
    source_op[HEADS].loop = 1'b0;
    source_free[HEADS] = maint_issued;

    for (int l = 0; l < LANES; l++) begin
      lane_taken[l] = 1'b0;
      for (int s = 0; s < HEADS; s++) begin
        lane_taken[l] = lane_taken[l] | (selected[s] & pinned[s][l]);
      end
    end

    for (int l = 0; l < LANES; l++) begin
      int free_rank;

      free_rank = 0;
      for (int k = 0; k < l; k++) begin
        if (!lane_taken[k]) begin
          free_rank = free_rank + 1;
        end
      end

      for (int s = 0; s < SOURCES; s++) begin
        int free_index;

        free_index = 0;
        for (int k = 0; k < s; k++) begin
          free_index = free_index + int'(source_free[k]);
        end
        grant[l][s] = ~lane_taken[l] & source_free[s] & (free_index == free_rank);
        if (s < HEADS) begin
          grant[l][s] = grant[l][s] | (selected[s] & pinned[s][l]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      round_robin <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        issue_valid[l] <= |grant[l];
      end
      round_robin <= round_robin + ORDER_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_op_t op;

      op = '0;
      for (int s = 0; s < SOURCES; s++) begin
        op = op | (grant[l][s] ? source_op[s] : '0);
      end
      issue_op[l] <= op;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < SOURCES; s++) begin
        int granted;

        granted = 0;
        for (int l = 0; l < LANES; l++) begin
          granted = granted + int'(grant[l][s]);
        end
        if (s < HEADS) begin
          assert (granted == int'(selected[s]));
        end else begin
          assert (granted == int'(maint_issued));
        end
      end

      for (int l = 0; l < LANES; l++) begin
        int sources;

        sources = 0;
        for (int s = 0; s < SOURCES; s++) begin
          sources = sources + int'(grant[l][s]);
        end
        assert (sources <= 1);
      end
    end
  end

  // Two operations on one bank never stand in the issue register together
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int a = 0; a < LANES; a++) begin
        for (int b = a + 1; b < LANES; b++) begin
          assert (!(issue_valid[a] && issue_valid[b] && issue_op[a].bank == issue_op[b].bank));
        end
      end
    end
  end

endmodule
