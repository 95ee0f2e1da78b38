# ===========================================================================
# test_latency_miss.py : closure latency runs against the bound
# ===========================================================================

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
               "sky130_sram_1kbyte_1rw1r_8x1024_8")
LATENCY_BOUND = 180
HOLD_BOUND = 10000
HELD_LATENCY = {"latency_held": 3838, "latency_held_flat": 4038, "latency_held_own": 5907}
OP_MARK_LATENCY = 0x07
OP_MARK_ACCEPT = 0x0C
MARK_PENDING = 1 << 16


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise RuntimeError("verilator is not on PATH")
    models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    work = tmp_path_factory.mktemp("bench")
    sources = sorted(str(path) for path in (ROOT / "rtl").glob("*.sv"))
    sources += [str(models / f"{name}.v") for name in SRAM_MODELS]
    sources += [str(ROOT / "tests/models/sdlclkp_model.sv"), str(ROOT / "tb/shp_tb.sv")]
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "shp_tb",
               "-o", "bench", "--Mdir", str(work), "-j", "4", *sources]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        raise RuntimeError(f"the testbench did not build:\n{built.stdout[-3000:]}{built.stderr[-3000:]}")
    return work / "bench"


def run_case(bench, name):
    result = subprocess.run([str(bench), "+verilator+seed+1", "+verilator+rand+reset+1", f"+test={name}",
                             "+period_ns=10"], cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.stdout + result.stderr


@pytest.fixture(scope="module")
def latency_run(bench):
    return run_case(bench, "latency")


@pytest.fixture(scope="module", params=sorted(HELD_LATENCY))
def held_run(request, bench):
    return request.param, run_case(bench, request.param)


def pending_reason(key):
    for line in (ROOT / "signoff/pending").read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else key
    return None


def closure_figure(output):
    figure = re.search(r"FIGURE closure_latency_cycles (\d+)", output)
    if figure is None:
        pytest.fail(f"no closure latency figure:\n{output[-2000:]}")
    return int(figure.group(1))


def stimulus_marks():
    closures = 0
    bound = 0
    accepts = 0
    for line in (ROOT / "tests/cases/latency.stim").read_text().splitlines():
        if line.startswith("//") or set(line) == {"f"}:
            continue
        value = int(line, 16)
        opcode = value >> 56
        count = (value >> 32) & 0xFFFFFF
        if opcode == OP_MARK_LATENCY:
            closures += 1
            bound += not count & MARK_PENDING
        elif opcode == OP_MARK_ACCEPT:
            accepts += 1
    return closures, bound, accepts


# The cases that release 1.1 missed (the speculative closure behind two
# candidates in lower slots, the empty line at once after a last row, and
# closures soon after lines whose cancelled candidates held a lane) are
# marked closures of the latency run, with the exact figures of the
# specification, section 4.1. The run must pass, every mark must have been
# judged, and the worst closure with no other closure pending must meet the
# bound of the requirements.
def test_latency_run_passes(latency_run):
    assert "BENCH PASS" in latency_run, latency_run[-2000:]


def test_every_mark_judged(latency_run):
    judged = re.search(r"(\d+) marked closures, (\d+) with no other closure pending, "
                       r"(\d+) marked acceptances", latency_run)
    assert judged is not None, latency_run[-2000:]
    assert tuple(int(group) for group in judged.groups()) == stimulus_marks()


# The figure is counted from the first offer of the end word. While the
# miss is listed, only the bound's assertion counts as the expected failure,
# and a pass fails.
LATENCY_MISS = pending_reason("tests:test_latency_bound")


@pytest.mark.xfail(LATENCY_MISS is not None, reason=LATENCY_MISS or "", raises=AssertionError, strict=True)
def test_latency_bound(latency_run):
    assert closure_figure(latency_run) <= LATENCY_BOUND


# End words held behind 62 hull joins, of the line before or of their own
# line. Each such case must stay within the bound of the specification,
# section 4.4, and its figure must not change unnoticed.
def test_held_within_bound(held_run):
    name, output = held_run
    assert "BENCH PASS" in output, output[-2000:]
    assert re.search(r" 1 marked closures, 1 with no other closure pending,", output), output[-2000:]
    assert closure_figure(output) <= HOLD_BOUND, name


def test_held_latency(held_run):
    name, output = held_run
    assert closure_figure(output) == HELD_LATENCY[name], name
