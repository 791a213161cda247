#!/usr/bin/env python3
# ==========================================================================
# add_stage.py  RTL copy with extra spine stages on the report path
# ==========================================================================

# The copy is a faulty input for the latency test and is never committed.
# Each extra stage is a register of the slice valids and the report bus
# between the first and second outbound stages of the link pipeline.

import argparse
import pathlib
import re
import shutil
import sys

LINK_PIPE = "pmap_link_pipe.sv"
SECOND_STAGE = "  // ------------------------------------------------------------------------\n  // Outbound, second stage\n"


def fail(message):
    print(f"FAIL add_stage: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"expected one '{old.strip()}' in {LINK_PIPE}, found {text.count(old)}")
    return text.replace(old, new)


def stage_block(index, source_valid, source_data):
    valid = f"extra{index}_valid"
    data = f"extra{index}_data"
    block = f"""  // ------------------------------------------------------------------------
  // Outbound, extra stage {index}
  // ------------------------------------------------------------------------

  logic [SLICES-1:0][DET_LANES-1:0] {valid};
  logic [LINK_W-1:0]                {data};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      {valid} <= '0;
    end else begin
      {valid} <= {source_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if ({source_valid} != '0) begin
      {data} <= {source_data};
    end
  end

"""
    return block, valid, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", type=int, default=1)
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.stages < 1:
        fail("--stages must be at least 1")

    sources = sorted(arguments.rtl.glob("*.sv"))
    if not any(path.name == LINK_PIPE for path in sources):
        fail(f"no {LINK_PIPE} in {arguments.rtl}")
    arguments.output.mkdir(parents=True, exist_ok=True)
    for path in sources:
        shutil.copyfile(path, arguments.output / path.name)

    text = (arguments.rtl / LINK_PIPE).read_text()
    blocks = ""
    valid, data = "first_valid", "first_data"
    for index in range(1, arguments.stages + 1):
        block, valid, data = stage_block(index, valid, data)
        blocks += block

    # The second stage and its data copies take the last extra stage.
    if text.count(SECOND_STAGE) != 1:
        fail(f"expected one second-stage heading in {LINK_PIPE}")
    head, tail = text.split(SECOND_STAGE)
    tail = replace_once(tail, "link_valid   <= first_valid;", f"link_valid   <= {valid};")
    tail = replace_once(tail, "if (first_valid[2*c] != '0 || first_valid[2*c+1] != '0) begin",
                        f"if ({valid}[2*c] != '0 || {valid}[2*c+1] != '0) begin")
    tail = replace_once(tail, "second_data[c] <= first_data;", f"second_data[c] <= {data};")
    if re.search(r"\bfirst_(valid|data)\b", tail):
        fail(f"the second stage of {LINK_PIPE} still reads the first stage")

    (arguments.output / LINK_PIPE).write_text(head + blocks + SECOND_STAGE + tail)
    print(f"add_stage: {arguments.stages} extra stage(s) in {arguments.output / LINK_PIPE}")


if __name__ == "__main__":
    main()
