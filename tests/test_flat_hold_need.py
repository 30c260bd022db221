# ==============================================================================
# test_flat_hold_need.py  Checks of the flat hold need table on small tables
# ==============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "flat_hold_need.py"

HEADER = "# flat_hold_table.tcl: test\n"


def write_tables(folder, shift, func):
    for corner, rows in shift.items():
        (folder / f"hold_shift_{corner}.table").write_text(HEADER + "".join(rows))
    (folder / "hold_func_slow.table").write_text(HEADER + "".join(func))


def run(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--need-table",
                           str(folder / "need.table"), *extra],
                          capture_output=True, text=True)


def good_tables(folder):
    # A top pin that misses at SS and TT, reached from a partition through a
    # branch; a partition pin that misses only at FF; one that holds by 5 ps
    # at FF (under the target, over the trigger); and an endpoint inside a
    # partition.
    write_tables(folder, {
        "slow": ["u_a/D\ttop\t-12.0\tu_a/D\tu_g/A\n",
                 "u_port3/line_data[9]\tpartition\t8.0\tline_hold_1/Y\t-\n"],
        "typical": ["u_a/D\ttop\t-4.0\tu_a/D\tu_g/A\n"],
        "fast": ["u_port3/line_data[9]\tpartition\t-1.6\tline_hold_1/Y\t-\n",
                 "u_port4/line_data[1]\tpartition\t5.0\tline_hold_2/Y\t-\n",
                 "u_port0/x/D\tinside\t4.0\t-\t-\n"],
    }, [
        "u_a/D\ttop\t-\t20.0\t150.0\n",
        "u_port3/line_data[9]\tpartition\t-\tnone\t-\n",
        "u_port4/line_data[1]\tpartition\t-\t300.0\t-\n",
    ])


def read_need(folder):
    rows = {}
    for line in (folder / "need.table").read_text().splitlines():
        if line.startswith("#"):
            continue
        key, kind, need, setup, branch, branch_setup = line.split("\t")
        rows[key] = (kind, float(need), setup, branch, branch_setup)
    return rows


def test_need_per_key(tmp_path):
    good_tables(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = read_need(tmp_path)
    # Only the two keys under the trigger of 3 ps take delay.
    assert set(rows) == {"u_a/D", "u_port3/line_data[9]"}
    kind, need, setup, branch, branch_setup = rows["u_a/D"]
    # SS: 22 ps; TT: 14 / 0.60 = 23.3 ps
    assert kind == "top" and abs(need - 23.3) < 0.05
    assert (setup, branch, branch_setup) == ("20.0", "u_g/A", "150.0")
    kind, need, setup, branch, branch_setup = rows["u_port3/line_data[9]"]
    # FF: 11.6 / 0.40 = 29.0 ps; no func path, no branch
    assert kind == "partition" and abs(need - 29.0) < 0.05
    assert (setup, branch, branch_setup) == ("none", "-", "-")


def test_unparsed_line_fails(tmp_path):
    good_tables(tmp_path)
    path = tmp_path / "hold_shift_fast.table"
    path.write_text(path.read_text() + "u_b/D\ttop\tnot-a-number\tu_b/D\t-\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_missing_func_row_fails(tmp_path):
    good_tables(tmp_path)
    (tmp_path / "hold_func_slow.table").write_text(HEADER + "u_a/D\ttop\t-\t20.0\t150.0\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no func setup row" in result.stderr


def test_missing_table_fails(tmp_path):
    good_tables(tmp_path)
    (tmp_path / "hold_shift_typical.table").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no table" in result.stderr
