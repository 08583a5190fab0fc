# ----------------------------------------------------------------------
# test_check_targets.py
# Release 1.3 target check on made-up figures
# ----------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_targets.py"


def clock_report(skew=0.15, mean=1.5):
    insertion = {"slow": {"mean_ns": mean, "skew_ns": skew}}
    return {
        "stage": "11_eco", "rev_dir": "build/reva", "errors": [],
        "clocks": {
            "clk": {"depth_max": 8, "insertion": insertion},
            "s_axi_aclk": {"depth_max": 9, "insertion": {"slow": {"mean_ns": mean, "skew_ns": 0.01}}},
        },
        "bus_minus_core_mean_ns": {"slow": 0.02, "fast": -0.01},
        "clock_network_area_um2": 18000.0,
        "hold_cells": {"count": 600},
    }


def run(tmp_path, report, pending="", utilization=50.9):
    (tmp_path / "clock.json").write_text(json.dumps(report))
    (tmp_path / "floorplan.json").write_text(json.dumps({"utilization_pct": utilization}))
    (tmp_path / "pending").write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), "--rev", "reva",
                           "--clock-report", str(tmp_path / "clock.json"),
                           "--figures", str(tmp_path / "floorplan.json"),
                           "--pending", str(tmp_path / "pending")],
                          capture_output=True, text=True)


def test_all_met(tmp_path):
    assert run(tmp_path, clock_report()).returncode == 0


def test_miss_fails(tmp_path):
    result = run(tmp_path, clock_report(skew=0.26))
    assert result.returncode == 1
    assert "skew_clk" in result.stdout


def test_listed_miss_passes(tmp_path):
    row = "layout_targets:reva:skew_clk   0.26 ns against 0.20\n"
    assert run(tmp_path, clock_report(skew=0.26), row).returncode == 0


def test_other_revision_row_does_not_cover(tmp_path):
    row = "layout_targets:revb:skew_clk   0.26 ns against 0.20\n"
    assert run(tmp_path, clock_report(skew=0.26), row).returncode == 1


def test_met_but_listed_fails(tmp_path):
    row = "layout_targets:reva:skew_clk   stale row\n"
    assert run(tmp_path, clock_report(), row).returncode == 1


def test_unknown_item_fails(tmp_path):
    row = "layout_targets:reva:no_such_target   typo\n"
    assert run(tmp_path, clock_report(), row).returncode == 1


def test_missing_figure_fails(tmp_path):
    report = clock_report()
    del report["hold_cells"]
    assert run(tmp_path, report).returncode == 1


def test_utilization_miss_fails(tmp_path):
    assert run(tmp_path, clock_report(), utilization=51.3).returncode == 1
