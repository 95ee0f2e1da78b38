# ===========================================================================
# test_liberty_shift.py : the slowed copy of a timing model that the
#                         hand-off's refusal checks must refuse
# ===========================================================================
#
# The refusal checks slow the end-word gate's three arcs in a copy of each
# timing model. Every shift changes the length of the text after it, so a
# later shift must not use the positions of the view as first read. The
# view below has values whose text grows or shrinks when shifted.

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import liberty_port_check as lpc  # noqa: E402

VIEW = """\
library (shp_slow) {
  type ("run_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 25;
    bit_to : 24;
  }
  cell ("shp") {
    pin("clk") {
      direction : input;
    }
    pin("run_valid") {
      direction : input;
    }
    bus("run_data") {
      bus_type : run_data;
      direction : input;
    }
    pin("run_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("5.56892,10.21146,14.72475");
        }
      }
      timing() {
        related_pin : "run_valid";
        cell_rise(template_1) {
 values("0.00000,10.21146,14.72475",\\
 "0.99999,10.20306,15.01412");
        }
        cell_fall(template_1) {
 values("0.00000,9.91369,10.3149");
        }
      }
      timing() {
        related_pin : "run_data[24]";
        cell_rise(template_1) {
 values("0.00000,12.88524,13.14159");
        }
        cell_fall(template_1) {
 values("0.0,6.18546,10.20306");
        }
      }
      timing() {
        related_pin : "run_data[25]";
        cell_rise(template_1) {
 values("0.00001,11.88524,12.14159");
        }
        cell_fall(template_1) {
 values("0.0,5.18546,9.20306");
        }
      }
    }
  }
}
"""

ARCS = [(("run_valid", "run_ready"), 0.1), (("run_data[24]", "run_ready"), 0.1),
        (("run_data[25]", "run_ready"), 0.1)]


def tables(text):
    """Values of every cell_rise and cell_fall table by related pin."""
    library = lpc.parse_liberty(text)
    cell = library.find("cell")[0]
    pins, buses = lpc.cell_pins(library, cell)
    found = {}
    for timing in pins["run_ready"][1]:
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.find(kind):
                for name, arguments, start, end in table.complex:
                    if name == "values":
                        values = [float(v) for row in arguments for v in row.split(",")]
                        found[(timing.attributes["related_pin"], kind)] = values
    return found


def test_three_shifts_give_a_readable_view_with_every_value_raised():
    before = tables(VIEW)
    text, counts = lpc.shift_view(VIEW, ARCS)
    assert counts == [2, 2, 2]
    after = tables(text)
    assert set(after) == set(before)
    for key, values in before.items():
        amount = 0.0 if key[0] == "clk" else 0.1
        assert len(after[key]) == len(values), key
        for old, new in zip(values, after[key]):
            assert new == pytest.approx(old + amount, abs=1e-9), key


def test_a_missing_arc_is_refused():
    with pytest.raises(lpc.LibertyError):
        lpc.shift_view(VIEW, [(("apb_psel", "run_ready"), 0.1)])
