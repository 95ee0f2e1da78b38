#!/usr/bin/env python3
# ===========================================================================
# mutant_proof.py : prove surviving mutants change no output
# ===========================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# Each proof copies one frozen module, applies the mutant to the copy and
# adds assertions that the mutated logic never differs from the frozen logic
# where the module uses it. The copy then behaves exactly as the frozen module
# in every cycle, so the mutant changes no output.

# Each proof also names a wrong mutant, a change that does alter what the
# module uses. With --wrong the script puts it in place of the drawn change
# and expects the proof to fail with a failed assertion, so that each proof
# is seen to fail on a bad input.

# The proofs run on one clock. A bank written under its own clock gate is
# modelled as registers on clk that load only under the gate's enable, which
# is the same cycle behaviour while the test enable is low. The gate itself is
# kept as an instance whose output nothing reads.
CLOCK_GATE_MODEL = """
module shp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
"""

# The merge buffer's gate opens under tag_valid[2] or the core reset, and the
# buffer loads only under tag_valid[2], which the reset clears.
BOUNDARY_GATED_BANKS = [
    ("    always_ff @(posedge slot_clk[s]) begin\n",
     "    always_ff @(posedge clk) if (slot_write[s]) begin\n"),
    ("    always_ff @(posedge slot_reset_clk[s] or negedge rst_n) begin\n",
     "    always_ff @(posedge clk or negedge rst_n) begin\n"),
    ("      end else begin\n        slot_first[s] <= new_first;",
     "      end else if (slot_write[s]) begin\n        slot_first[s] <= new_first;"),
    ("  always_ff @(posedge merge_clk) begin\n",
     "  always_ff @(posedge clk) begin\n"),
]

# The lane's stores are gated from the free clock under enables that include
# the lane gate's own enable, so they load only in cycles of the lane clock.
LANE_GATED_BANKS = [
    ("    always_ff @(posedge vertex_clk[index]) begin\n",
     "    always_ff @(posedge clk) if (vertex_write[index]) begin\n"),
    ("    always_ff @(posedge buffer_clk[index])\n",
     "    always_ff @(posedge clk) if (buffer_write[index])\n"),
]

BOUNDARY_CHECK = """
  // Proof: the frozen op_go, wherever the slot stage uses op_go
  logic proof_op_go;

  always_comb begin
    proof_op_go = 1'b1;
    if (op_kind == OP_MERGE && op_phase == 3'd2)
      proof_op_go = join_over || (!walk_queue_valid && !hull_cmd_valid);
    else if (op_kind == OP_EOL && op_phase == 3'd0)
      proof_op_go = eol_over || !hull_cmd_valid;
  end

  always_comb begin
    if (op_valid)
      assert (op_go == proof_op_go);
  end
"""

# The joined edges are written to the slot only when a merge leaves, so the
# mutated registers must match the frozen ones there.
BOUNDARY_JOIN_CHECK = """
  // Proof: the frozen joined edges, wherever the slot write uses them
  logic [7:0] proof_join_left;
  logic [7:0] proof_join_right;

  always_ff @(posedge clk) begin
    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd2) begin
      if (!abs_touched || (cur_touched && cur_left < merge_left))
        proof_join_left <= cur_left;
      else
        proof_join_left <= merge_left;
      if (!abs_touched || (cur_touched && cur_right > merge_right))
        proof_join_right <= cur_right;
      else
        proof_join_right <= merge_right;
    end
  end

  always_comb begin
    if (op_done && op_kind == OP_MERGE)
      assert (join_left == proof_join_left && join_right == proof_join_right);
  end
"""

# The mutated join write may load the survivor's count and half in every
# cycle of ST_JOIN_WRITE. Outside that state, and for every other slot, they
# must match the frozen ones.
HULL_COUNT_CHECK = """
  // Proof: the frozen slot counts and halves
  logic [3:0]  proof_count [64];
  logic [63:0] proof_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++)
        proof_count[s] <= 4'd0;
      proof_half <= 64'd0;
    end else begin
      if (state == ST_GROW_WRITE && tags_empty)
        proof_count[cmd_slot] <= chain_n;
      if (!cmd_join && append && next_state == ST_IDLE)
        proof_count[cmd_slot] <= (append_base == 4'd8) ? 4'd8 : append_base + 4'd1;
      if (state == ST_JOIN_WRITE && next_state == ST_IDLE) begin
        proof_count[cmd_slot] <= chain_n;
        proof_half[cmd_slot]  <= !cmd_half;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 64; s++)
      if (state != ST_JOIN_WRITE || cmd_slot != 6'(s))
        assert (count[s] == proof_count[s] && half[s] == proof_half[s]);
  end
"""

# Each divider's width quotient is read only while width_ready is high, in
# the last active cycle. The mutated divider 1 takes one more step after that
# cycle, so its registers must match the frozen ones while it is active.
LANE_WIDTH_CHECK = """
    // Proof: the frozen width registers of this divider
    logic [16:0] proof_width_rest;
    logic [11:0] proof_width_bits;

    always_ff @(posedge clk) begin
      if (load) begin
        proof_width_rest <= edge8_square[28:12];
        proof_width_bits <= {edge8_square[11:2], 1'b0, edge8_square_odd};
      end else if (active && steps != 3'd6) begin
        proof_width_rest <= width_second[18] ? {width_middle[15:0], width_bits[10]} : width_second[16:0];
        proof_width_bits <= {width_bits[9:0], ~width_first[18], ~width_second[18]};
      end
    end

    always_comb begin
      if (active)
        assert (width_rest == proof_width_rest && width_bits == proof_width_bits);
      if (width_ready[unit]) begin
        assert (active);
        assert (width_quotient[unit] == (width_full ? 12'd4095 : proof_width_bits));
      end
    end

"""

HULL_MUTANT_SELECT = """  function automatic logic [7:0] select_x_mutant(input logic [7:0] select);
    logic [7:0] x;
    x = 8'd0;
    for (int k = 0; k < 8; k++)
      x |= (k == 0 ? chain_x[k] ^ 8'h08 : chain_x[k]) & {8{select[k]}};
    return x;
  endfunction

"""

# The turn registers feed only the pop decision in ST_DECIDE, through the
# products formed in ST_PRODUCT, so they must match the frozen ones there.
HULL_CHECK = """
  // Proof: turn registers of the frozen module
  logic [29:0] proof_differences_pop;
  logic [29:0] proof_turn;

  assign proof_differences_pop = differences(select_x(third_select), select_y(third_select),
                                             select_x(second_select), select_y(second_select),
                                             point_x, point_y);

  always_ff @(posedge clk) begin
    if (state == ST_DECIDE)
      proof_turn <= pop ? proof_differences_pop : differences_keep;
    else if (state == ST_POINT || state == ST_PICK)
      proof_turn <= differences_new;
  end

  always_comb begin
    if (state == ST_PRODUCT)
      assert ({edge_dx, edge_dy, point_dx, point_dy} == proof_turn);
  end

  // Proof: no chain is longer than eight vertices
  always_comb begin
    assert (chain_n <= 4'd8);
    for (int s = 0; s < 64; s++)
      assert (count[s] <= 4'd8);
  end
"""

PROOFS = {
    "boundary_join_edges": {
        "file": "rtl/shp_boundary.sv",
        "top": "shp_boundary",
        "mutant": "the merge phase-2 condition of join_left and join_right stuck at 1",
        "edits": BOUNDARY_GATED_BANKS + [
            ("    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd2) begin\n"
             "      if (!abs_touched",
             "    if (1'b1) begin\n"
             "      if (!abs_touched"),
            ("\nendmodule", BOUNDARY_JOIN_CHECK + "\nendmodule"),
        ],
        "wrong": ("the joined edges loaded at phase 1",
                  "    if (1'b1) begin\n"
                  "      if (!abs_touched",
                  "    if (op_valid && op_kind == OP_MERGE && op_phase == 3'd1) begin\n"
                  "      if (!abs_touched"),
    },
    "hull_join_count": {
        "file": "rtl/shp_hull.sv",
        "top": "shp_hull",
        "mutant": "next_state == ST_IDLE stuck at 1 in the join write of count and half, right side",
        "edits": [
            ("parameter int SIDE = 0", "parameter int SIDE = 1"),
            ("      if (state == ST_JOIN_WRITE && next_state == ST_IDLE) begin\n        count[cmd_slot] <= chain_n;",
             "      if (state == ST_JOIN_WRITE && 1'b1) begin\n        count[cmd_slot] <= chain_n;"),
            ("\nendmodule", HULL_COUNT_CHECK + "\nendmodule"),
        ],
        "wrong": ("the count and half loaded in ST_JOIN_READ",
                  "      if (state == ST_JOIN_WRITE && 1'b1) begin\n        count[cmd_slot] <= chain_n;",
                  "      if (state == ST_JOIN_READ) begin\n        count[cmd_slot] <= chain_n;"),
    },
    "boundary_op_go": {
        "file": "rtl/shp_boundary.sv",
        "top": "shp_boundary",
        "mutant": "op_phase[2] stuck at 0 in the end-of-line test of op_go",
        "edits": BOUNDARY_GATED_BANKS + [
            ("    else if (op_kind == OP_EOL && op_phase == 3'd0)\n      op_go =",
             "    else if (op_kind == OP_EOL && op_phase[1:0] == 2'd0)\n      op_go ="),
            ("\nendmodule", BOUNDARY_CHECK + "\nendmodule"),
        ],
        "wrong": ("op_phase[0] stuck at 0 in the end-of-line test of op_go, so that phase 1 also waits",
                  "    else if (op_kind == OP_EOL && op_phase[1:0] == 2'd0)\n      op_go =",
                  "    else if (op_kind == OP_EOL && op_phase[2:1] == 2'd0)\n      op_go ="),
    },
    "lane_width_steps": {
        "file": "rtl/shp_lane.sv",
        "top": "shp_lane",
        "mutant": "steps != 3'd6 stuck at 1 in the width step of divider 1, lane 0",
        "edits": LANE_GATED_BANKS + [
            ("parameter int LANES = 6", "parameter int LANES = 2"),
            ("        if (steps != 3'd6) begin\n          width_rest <=",
             "        if (steps != 3'd6 || unit == 1) begin\n          width_rest <="),
            ("    assign width_quotient[unit] = width_full ? 12'd4095 : width_bits;\n",
             LANE_WIDTH_CHECK + "    assign width_quotient[unit] = width_full ? 12'd4095 : width_bits;\n"),
        ],
        "wrong": ("divider 1 takes its last width step one cycle late, after the quotient is read",
                  "        if (steps != 3'd6 || unit == 1) begin\n          width_rest <=",
                  "        if (unit == 1 ? steps != 3'd5 : steps != 3'd6) begin\n          width_rest <="),
    },
    "hull_pop_operand": {
        "file": "rtl/shp_hull.sv",
        "top": "shp_hull",
        "mutant": "bit 3 of chain_x[0] inverted in the second vertex of differences_pop, right side",
        "edits": [
            ("parameter int SIDE = 0", "parameter int SIDE = 1"),
            ("  function automatic logic [5:0] select_y(",
             HULL_MUTANT_SELECT + "  function automatic logic [5:0] select_y("),
            ("                                        select_x(second_select), select_y(second_select),\n"
             "                                        point_x, point_y);",
             "                                        select_x_mutant(second_select), select_y(second_select),\n"
             "                                        point_x, point_y);"),
            ("\nendmodule", HULL_CHECK + "\nendmodule"),
        ],
        "wrong": ("bit 3 of chain_x[1] inverted in the second vertex of differences_pop, right side",
                  HULL_MUTANT_SELECT + "  function automatic logic [5:0] select_y(",
                  HULL_MUTANT_SELECT.replace("k == 0 ?", "k == 1 ?") + "  function automatic logic [5:0] select_y("),
    },
}

SBY_TEMPLATE = """[options]
mode prove
depth {depth}

[engines]
smtbmc z3

[script]
read_slang --top {top} --compat vcs {name}.sv
prep -top {top}
setundef -undriven -zero
setundef -init -zero

[files]
{name}.sv
"""


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def mutated_copy(proof, wrong=False):
    text = (ROOT / proof["file"]).read_text()
    edits = proof["edits"]
    if wrong:
        _, drawn, bad = proof["wrong"]
        if sum(new == drawn for _, new in edits) != 1:
            raise SystemExit(f"{proof['file']}: the drawn change to replace by the wrong mutant is not one edit")
        edits = [(old, bad if new == drawn else new) for old, new in edits]
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{proof['file']}: the text to change is not found exactly once: {old.strip()[:60]}")
        text = text.replace(old, new)
    if "shp_clock_gate" in text:
        text += CLOCK_GATE_MODEL
    for clock in re.findall(r"posedge\s+([\w\[\]]+)", text):
        if clock != "clk":
            raise SystemExit(f"{proof['file']}: registers on {clock}, which the one-clock proof cannot model")
    return text


def run_sby(name, folder, timeout):
    """Run one proof. Returns (return code or None on time-out, output, seconds)."""
    start = time.monotonic()
    process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout or None)
        code = process.returncode
    except subprocess.TimeoutExpired:
        # The solver processes run in the proof's own process group
        os.killpg(process.pid, signal.SIGTERM)
        try:
            output, _ = process.communicate(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
        code = None
    return code, output, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(
        description="Prove that surviving mutants change no output. A proof passes only when the "
                    "prover finishes with a proof; a failure, an error and a proof that does not "
                    "finish within the time-out all fail the run.")
    parser.add_argument("names", nargs="*", metavar="NAME",
                        help="proofs to run, all by default: " + ", ".join(PROOFS))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutant_proof")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=3600,
                        help="seconds a proof may take before it is stopped and counted as not "
                             "finished (0 for no limit); default 3600")
    parser.add_argument("--wrong", action="store_true",
                        help="put each proof's wrong mutant in place of the drawn change; each "
                             "proof must then fail with a failed assertion")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in PROOFS:
            parser.error(f"no proof named {name}")

    failed = []
    for name in arguments.names or PROOFS:
        proof = PROOFS[name]
        folder = arguments.out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / f"{name}.sv").write_text(mutated_copy(proof, arguments.wrong))
        (folder / f"{name}.sby").write_text(SBY_TEMPLATE.format(depth=arguments.depth, top=proof["top"],
                                                                 name=name))
        code, output, seconds = run_sby(name, folder, arguments.timeout)
        # The prover gives 0 for a proof, 2 for a counterexample from the start
        # and 4 where induction fails; any other code is an error.
        assertion_failed = code in (2, 4) and "failed assertion" in output
        if code is None:
            status = "NOT FINISHED"
        elif arguments.wrong:
            status = "FAILS AS EXPECTED" if assertion_failed else "WRONG MUTANT NOT CAUGHT"
        else:
            status = "PASS" if code == 0 else "FAIL"
        mutant = f"WRONG MUTANT: {proof['wrong'][0]}" if arguments.wrong else proof["mutant"]
        print(f"{status}  {name}: {mutant} ({seconds:.0f} s)", flush=True)
        if status not in ("PASS", "FAILS AS EXPECTED"):
            failed.append(name)
            print(output[-2000:], flush=True)
        elif arguments.wrong:
            for line in output.splitlines():
                if "failed assertion" in line or "returned FAIL" in line:
                    print("    " + line.split("summary:", 1)[-1].strip(), flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
