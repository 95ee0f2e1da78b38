# ===========================================================================
# test_latency_miss.py : closure latency cases the design misses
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


# The bench still runs the cases that it passes, so a failure below is the
# design's and not the build's.
def test_latency_run_passes(bench):
    output = run_case(bench, "latency")
    assert "BENCH PASS" in output, output[-2000:]


# Listed misses: a speculative closure behind two speculative candidates in
# lower slots leaves after a full lane period (specification, section 4.1),
# and an empty line at once after an object's last row waits for that row's
# work (section 4.4). The run's marks hold the exact figures, so the test
# fails until the design meets the bound, and any other failure than the
# bound is an error.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="listed misses: 326 and 205 cycles against the bound of 180 "
                          "(Cavelo-SHP Verification, 5.4)")
def test_latency_miss_run(bench):
    output = run_case(bench, "latency_miss")
    if "BENCH PASS" in output:
        return
    miss = re.search(r"closure latency of (\d+) cycles, above (\d+)", output)
    if miss is None:
        raise RuntimeError(f"the run failed for another reason:\n{output[-2000:]}")
    assert int(miss.group(1)) <= LATENCY_BOUND, f"closure latency of {miss.group(1)} cycles"
