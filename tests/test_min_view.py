# ==============================================================================
# test_min_view.py  Checks of the hold view writer on a small model
# ==============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "min_view.py"
sys.path.insert(0, str(SCRIPT.parent))

import min_view  # noqa: E402

# A model in the form that write_timing_model gives: one output clocked by
# cclk, one by pclk, one tied output without arcs, and a setup check.
MODEL = """library (blk_fast) {
  time_unit : "1ps";
  cell ("blk") {
    pin("cclk") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "cclk";
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
      }
    }
    pin("d_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "cclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-40.00000");
        }
      }
    }
    pin("q_out") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "cclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 2.00000, 4.00000");
          values("210.00000, 212.00000, 216.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000, 2.00000, 4.00000");
          values("8.00000, 10.00000, 14.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000, 2.00000, 4.00000");
          values("200.00000, 204.00000, 212.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000, 2.00000, 4.00000");
          values("7.00000, 9.00000, 13.00000");
        }
      }
    }
    pin("tied") {
      direction : output;
      capacitance : 0.4;
    }
  }
}
"""

ARRIVALS = """# port\ttransition\tarrival_ps
q_out\trise\t199.0
q_out\tfall\t190.0
tied\trise\tINF
tied\tfall\tINF
"""


def values_of(lines, table):
    inside = False
    for line in lines:
        if line.strip().startswith(table):
            inside = True
        if inside and line.strip().startswith("values("):
            return [float(x) for x in line.split('"')[1].split(",")]
    raise AssertionError(f"no {table}")


def run(tmp_path, model=MODEL, arrivals=ARRIVALS):
    (tmp_path / "m.lib").write_text(model)
    (tmp_path / "m.min_arrivals").write_text(arrivals)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "m.lib"),
                           str(tmp_path / "m.min_arrivals"), str(tmp_path / "out.lib")],
                          capture_output=True, text=True)


def test_tables_move_to_the_earliest_arrival_at_the_pin_load(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "out.lib").read_text().splitlines()
    # Rise: table at 0.5 fF extrapolates to 209.0, so the shift is 10.0.
    assert values_of(lines, "cell_rise(template_1)") == pytest.approx([200.0, 202.0, 206.0])
    # Fall: table at 0.5 fF is 198.0, so the shift is 8.0.
    assert values_of(lines, "cell_fall(template_1)") == pytest.approx([192.0, 196.0, 204.0])
    # Transitions, checks and clock-tree paths stay as the model has them.
    assert values_of(lines, "rise_transition(template_1)") == pytest.approx([8.0, 10.0, 14.0])
    assert values_of(lines, "rise_constraint") == pytest.approx([-40.0])
    assert lines[0] == "library (blk_fast_min) {"


def test_clock_tree_path_is_kept(tmp_path):
    assert run(tmp_path).returncode == 0
    text = (tmp_path / "out.lib").read_text()
    assert 'values("100.00000");' in text


def test_fails_on_a_missing_arrival(tmp_path):
    arrivals = ARRIVALS.replace("q_out\tfall\t190.0\n", "")
    result = run(tmp_path, arrivals=arrivals)
    assert result.returncode == 1
    assert "no earliest arrival for q_out (fall)" in result.stderr
    assert not (tmp_path / "out.lib").exists()


def test_fails_on_an_arrival_without_an_arc(tmp_path):
    result = run(tmp_path, arrivals=ARRIVALS + "ghost\trise\t100.0\n")
    assert result.returncode == 1
    assert "match no arc" in result.stderr


def test_fails_on_an_output_clocked_twice(tmp_path):
    second = MODEL.replace('    pin("tied") {', '''    pin("q_out") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000, 2.00000, 4.00000");
          values("210.00000, 212.00000, 216.00000");
        }
      }
    }
    pin("tied") {''')
    result = run(tmp_path, model=second)
    assert result.returncode == 1
    assert "has arcs from cclk and pclk" in result.stderr


def test_fails_on_a_delay_arc_it_cannot_move(tmp_path):
    model = MODEL.replace("timing_type : rising_edge;", "timing_type : combinational;")
    result = run(tmp_path, model=model)
    assert result.returncode == 1
    assert "unknown timing type combinational" in result.stderr


def test_fails_on_an_unread_arrival_line(tmp_path):
    result = run(tmp_path, arrivals=ARRIVALS + "q_out rise 1.0\n")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_interpolation_between_points():
    assert min_view.at_load([1.0, 2.0, 4.0], [10.0, 12.0, 16.0], 3.0) == pytest.approx(14.0)
    assert min_view.at_load([1.0, 2.0, 4.0], [10.0, 12.0, 16.0], 0.5) == pytest.approx(9.0)
