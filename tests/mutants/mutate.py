#!/usr/bin/env python3
# ==========================================================================
# mutate.py  Mutated RTL copies for the equivalence proofs
# ==========================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# Each edit is (file, text, replacement), and the text must occur exactly
# once in the frozen RTL, so that a moved line stops the run.

FORMER_COLUMN_END = """\
          end else if (beat_done && held_last) begin
            form_state   <= FORM_DRAIN;
            token_column <= 1'b0;
          end
"""

# The condition is inverted for token_column alone, as the mutant has it.
FORMER_COLUMN_END_MUTANT = """\
          end else begin
            if (beat_done && held_last) begin
              form_state <= FORM_DRAIN;
            end
            if (!(beat_done && held_last)) begin
              token_column <= 1'b0;
            end
          end
"""

# The macro's cluster-flag bits (bit 0 of each record) are cut from its
# write data and mask, so that only the other bits are compared at its pins.
RAM_PORTS = """\
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );
"""

RAM_PORTS_CUT = """\
    .rdata_out (macro_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data & ~CLUSTER_BITS),
    .wmask_in  (write_mask & ~CLUSTER_BITS)
  );

  assign read_data = macro_read_data & ~CLEARED_BITS;
"""

RAM_DECLARATIONS = """\
  fakeregfile_128x64 u_macro (
"""

def ram_cut(cleared):
    return """\
  localparam logic [WORD_W-1:0] CLUSTER_BITS = 64'h0001_0001_0001_0001;
  localparam logic [WORD_W-1:0] CLEARED_BITS = 64'h%s;

  logic [WORD_W-1:0] macro_read_data;

  fakeregfile_128x64 u_macro (
""" % ("0001_0001_0001_0001" if cleared else "0000_0000_0000_0000")

# Bit of the update source stuck at 0 in lane 0 alone, as the mutant has it
def source_stuck(bit):
    return [
        ("pmap_update_lane.sv",
         "module pmap_update_lane\n  import pmap_pkg::*;\n(\n",
         "module pmap_update_lane\n  import pmap_pkg::*;\n#(\n  parameter bit STUCK = 1'b0\n)\n(\n"),
        ("pmap_update_lane.sv",
         "  assign source = d_op.loop ? result_data : d_data;\n",
         "  assign source = (d_op.loop ? result_data : d_data) & ~(STUCK ? WORD_W'(1) << %d : WORD_W'(0));\n" % bit),
        ("pmap_slice.sv",
         "    pmap_update_lane u_lane (\n",
         "    pmap_update_lane #(.STUCK(l == 0)) u_lane (\n"),
    ]

CUT = [
    ("pmap_bank_ram.sv", RAM_DECLARATIONS, ram_cut(False)),
    ("pmap_bank_ram.sv", RAM_PORTS, RAM_PORTS_CUT),
]

CUT_CLEARED = [
    ("pmap_bank_ram.sv", RAM_DECLARATIONS, ram_cut(True)),
    ("pmap_bank_ram.sv", RAM_PORTS, RAM_PORTS_CUT),
]

# The macro reads in every cycle, and its read data is passed on either
# always (tied) or only in the cycle after the design's own read enable
# (gated). Both leave the macro's pins alike in the two copies.
RAM_READ = """\
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
"""

def ram_read(gate):
    text = """\
    .ren_in    (1'b1),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
"""
    declarations = """\
  logic [WORD_W-1:0] macro_read_data;
  logic              read_taken;

  always_ff @(posedge clk) begin
    read_taken <= read_enable;
  end

  assign read_data = %s;

  fakeregfile_128x64 u_macro (
""" % gate
    return [
        ("pmap_bank_ram.sv", RAM_DECLARATIONS, declarations),
        ("pmap_bank_ram.sv", RAM_READ, text),
    ]

READ_TIED = ram_read("macro_read_data")
READ_GATED = ram_read("read_taken ? macro_read_data : '0")
READ_GATED_EARLY = ram_read("read_enable ? macro_read_data : '0")

BANK7_READ = [
    ("pmap_bank_xbar.sv",
     "      bank_read_enable[b] = |read_select[b];\n",
     "      bank_read_enable[b] = |(read_select[b] | ((b == 7) ? 4'b0100 : 4'b0000));\n"),
]

# Mutant 23 beside the plot former as a shadow register. token_column is
# read only in FORM_SCAN, so the mutant changes no output if the shadow
# equals it there. The other claims make the property inductive.
def former_shadow(token_value):
    return [("pmap_plot_former.sv", "endmodule\n", """\
  // Shadow of mutant 23's token_column
  logic token_mutant;
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || map_clear) begin
      token_mutant <= 1'b0;
    end else if (form_state == FORM_CELLS) begin
      if (held && held_token) begin
        token_mutant <= 1'b%d;
      end else if (!(beat_done && held_last)) begin
        token_mutant <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      started <= 1'b1;
    end
  end

  // Claims from the first reset on
  always_comb begin
    if (!started) begin
      assume (!core_reset_n);
    end else begin
      assert (form_state != FORM_SCAN || token_mutant == token_column);
      assert (form_state == FORM_CELLS || token_mutant == token_column);
      assert (form_state == FORM_CELLS || !held);
      assert (!(form_state == FORM_CELLS && held) || !token_mutant);
    end
  end

endmodule
""" % token_value)]

# Claims on the RTL for slice mutant 2: a lane takes a bank's read data
# only in the cycle after that bank's read enable. The macros are cut out,
# so that their read data is free.
RAM_INSTANCE = """\
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );
"""

def read_taken_shadow(same_cycle):
    return [
        ("pmap_bank_ram.sv", RAM_INSTANCE, ""),
        ("pmap_slice.sv", "endmodule\n", """\
  // Read enables of the cycle before, against the read data the lanes take
  logic [BANKS-1:0] read_enabled;
  logic             started = 1'b0;

  always_ff @(posedge clk) begin
    read_enabled <= bank_read_enable;
    if (reset) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!(g_lane[0].u_lane.r_valid && g_lane[0].u_lane.r_from_bank) || %s[read_bank[0]]);
      assert (!(g_lane[1].u_lane.r_valid && g_lane[1].u_lane.r_from_bank) || %s[read_bank[1]]);
      assert (!(g_lane[2].u_lane.r_valid && g_lane[2].u_lane.r_from_bank) || %s[read_bank[2]]);
      assert (!(g_lane[3].u_lane.r_valid && g_lane[3].u_lane.r_from_bank) || %s[read_bank[3]]);
    end
  end

endmodule
""" % ((("bank_read_enable" if same_cycle else "read_enabled"),) * 4)),
    ]

# Bit 48 of bank 1's write mask inverted ahead of lane 0's term
WRITE_MASK_BIT48 = (
    "pmap_bank_xbar.sv",
    "        write_mask = write_mask | (write_select[b][l] ? lane_write_mask[l] : '0);\n",
    "        write_mask = (write_mask ^ ((b == 1 && l == 0) ? WORD_W'(1) << 48 : WORD_W'(0)))\n"
    "                   | (write_select[b][l] ? lane_write_mask[l] : '0);\n")

MUTANTS = {
    # Slice control survivors, for bench runs on a mutated copy. Like the
    # sign-off command's mutants, each changes all eight slices.
    "issue_after_maint_lane1": [
        ("pmap_issue.sv",
         "        after_maint[i] = after_maint[i] | (match & (issue_op[l].kind != OP_DETECT));\n",
         "        after_maint[i] = after_maint[i] | (match & ((issue_op[l].kind != OP_DETECT) ^ (i == 3 && l == 1)));\n"),
    ],
    "drained_issue_ignored": [
        ("pmap_slice.sv",
         "  assign drained = link_empty & ~|issue_valid & ~|lane_busy;\n",
         "  assign drained = link_empty & ~|(issue_valid & '0) & ~|lane_busy;\n"),
    ],

    # Top survivors
    "issue_rank_bit28": [
        ("pmap_issue.sv",
         "          rank = rank + 1;\n",
         "          rank = int'(32'(rank + 1) & 32'hEFFF_FFFF);\n"),
    ],
    "issue_leader_constant": [
        ("pmap_issue.sv",
         "          leader[i] = 1'b0;\n",
         "          leader[i] = 1'b1;\n"),
    ],
    # Survivor 104 of the top, which differs; a control of this setup
    "issue_bank_taken": [
        ("pmap_issue.sv",
         "      bank_taken = bank_taken | (selected[i] & (head_bank[i] == maint_bank));\n",
         "      bank_taken = bank_taken | (selected[i] & 1'b1);\n"),
    ],
    # The same mutant in slice 3 alone, as the sign-off command's top run
    # placed it
    "issue_bank_taken_slice3": [
        ("pmap_issue.sv",
         "module pmap_issue\n  import pmap_pkg::*;\n(\n",
         "module pmap_issue\n  import pmap_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n(\n"),
        ("pmap_issue.sv",
         "      bank_taken = bank_taken | (selected[i] & (head_bank[i] == maint_bank));\n",
         "      bank_taken = bank_taken | (selected[i] & ((head_bank[i] == maint_bank) | MUTANT));\n"),
        ("pmap_slice.sv",
         "module pmap_slice\n  import pmap_pkg::*;\n(\n",
         "module pmap_slice\n  import pmap_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n(\n"),
        ("pmap_slice.sv",
         "  pmap_issue u_issue (\n",
         "  pmap_issue #(.MUTANT(MUTANT)) u_issue (\n"),
        ("pmap.sv",
         "    pmap_slice u_slice (\n",
         "    pmap_slice #(.MUTANT(k == 3)) u_slice (\n"),
    ],
    "issue_bank_taken_head1": [
        ("pmap_issue.sv",
         "module pmap_issue\n  import pmap_pkg::*;\n(\n",
         "module pmap_issue\n  import pmap_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n(\n"),
        ("pmap_issue.sv",
         "      bank_taken = bank_taken | (selected[i] & (head_bank[i] == maint_bank));\n",
         "      bank_taken = bank_taken | (selected[i] & ((head_bank[i] == maint_bank) | (MUTANT && i == 1)));\n"),
        ("pmap_slice.sv",
         "module pmap_slice\n  import pmap_pkg::*;\n(\n",
         "module pmap_slice\n  import pmap_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n)\n(\n"),
        ("pmap_slice.sv",
         "  pmap_issue u_issue (\n",
         "  pmap_issue #(.MUTANT(MUTANT)) u_issue (\n"),
        ("pmap.sv",
         "    pmap_slice u_slice (\n",
         "    pmap_slice #(.MUTANT(k == 3)) u_slice (\n"),
    ],
    "former_token_column": [
        ("pmap_plot_former.sv", FORMER_COLUMN_END, FORMER_COLUMN_END_MUTANT),
    ],
    "former_token_shadow": former_shadow(1),
    "read_taken_shadow": read_taken_shadow(False),

    # The same claims against the enables of the same cycle; a control
    "read_taken_shadow_early": read_taken_shadow(True),

    # A shadow that misses the token's set; a control of the induction
    "former_token_shadow_lost": former_shadow(0),

    # Word field of every slice's sweep beat cleared where the top takes it
    "sweep_word_field": [
        ("pmap.sv",
         "    .sweep_data         (sweep_data),\n",
         "    .sweep_data         (sweep_data & ~{SLICES{SWEEP_W'(7) << SWP_WORD_LSB}}),\n"),
    ],

    # Azimuth bit 0 of the same beats, which the plots use; a control
    "sweep_azimuth_bit": [
        ("pmap.sv",
         "    .sweep_data         (sweep_data),\n",
         "    .sweep_data         (sweep_data & ~{SLICES{SWEEP_W'(1) << SWP_AZ_LSB}}),\n"),
    ],

    # Slice survivor 2, bank 7 read in every cycle, over a macro that
    # reads in every cycle
    "read_tied": READ_TIED,
    "read_gated": READ_GATED,
    "read_gated_early": READ_GATED_EARLY,
    "bank7_read_tied": READ_TIED + BANK7_READ,
    "bank7_read_gated": READ_GATED + BANK7_READ,

    # Slice survivors 2, 21 and 27 as the sign-off command's run has them,
    # for simulation beside the RTL
    "bank7_read_always": BANK7_READ,
    "write_mask_bit48": [WRITE_MASK_BIT48],
    "source_bit48": source_stuck(48),

    # Score bit 0 of record 3 through the same two paths; controls
    "write_mask_bit49": [(WRITE_MASK_BIT48[0], WRITE_MASK_BIT48[1], WRITE_MASK_BIT48[2].replace("<< 48", "<< 49"))],
    "source_bit49": source_stuck(49),

    # Slice survivors on the stored cluster flag, each over the cut macro
    "cluster_cut": CUT,
    "cluster_cut_cleared": CUT_CLEARED,
    "cluster_mask_bit48": CUT + [WRITE_MASK_BIT48],
    "cluster_source_bit48": CUT + source_stuck(48),

    # Score bit 0 of record 3 through the same path; a control
    "cluster_source_bit49": CUT + source_stuck(49),
}

# --------------------------------------------------------------------------
# Copy
# --------------------------------------------------------------------------

def write_copy(name, out, prefix=""):
    sources = {path.name: path.read_text() for path in sorted((ROOT / "rtl").glob("*.sv"))}
    touched = set()
    for file, text, replacement in MUTANTS[name]:
        count = sources[file].count(text)
        if count != 1:
            sys.exit("mutate.py: %s: expected text found %d times in rtl/%s" % (name, count, file))
        sources[file] = sources[file].replace(text, replacement)
        touched.add(file)

    # Renamed modules let the copy stand beside the RTL in one simulation.
    # The package is left out, because both share it.
    if prefix:
        modules = [found for text in sources.values() for found in re.findall(r"^module\s+(\w+)", text, re.M)]
        pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(modules, key=len, reverse=True)))
        sources = {file: pattern.sub(prefix + r"\1", text) for file, text in sources.items()
                   if re.search(r"^module\s", text, re.M)}
        touched = set(sources)

    folder = pathlib.Path(out)
    folder.mkdir(parents=True, exist_ok=True)
    for file, text in sources.items():
        if file in touched:
            text = "// Generated by tests/mutants/mutate.py (%s) from rtl/%s; do not edit\n%s" % (name, file, text)
        (folder / file).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the RTL")
    parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("--out", help="folder for the copy of rtl/")
    parser.add_argument("--prefix", default="", help="prefix for every module name of the copy")
    parser.add_argument("--list", action="store_true", help="print the mutant names")
    arguments = parser.parse_args()

    if arguments.list:
        print("\n".join(sorted(MUTANTS)))
        return
    if not arguments.name or not arguments.out:
        parser.error("a mutant name and --out are needed")
    write_copy(arguments.name, arguments.out, arguments.prefix)


if __name__ == "__main__":
    main()
