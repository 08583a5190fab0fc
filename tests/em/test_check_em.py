# ----------------------------------------------------------------------
# test_check_em.py
# Current-density check on a made-up grid
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_em.py"

TECH_LEF = """
LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
LAYER GatPoly
  TYPE ROUTING ;
END GatPoly
"""

CELL_LEF = """
MACRO cell_a
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 1.44 0.22 ;
        RECT 0.33 0 0.59 1.5 ;
    END
  END VDD
END cell_a
"""

DEF = """VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via1_test + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 {cols}  ;
END VIAS
COMPONENTS 1 ;
    - u1 cell_a + PLACED ( 2000 1000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 20000 1000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 1000 ) via1_test ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

LOG = """########## IR report #################
Net              : VDD
Total power      : 2.40e-04 W
Supply voltage   : 1.20e+00 V
Worstcase IR drop: 1.00e-04 V
######################################
"""

TCL = 'set ::so::sources [list [list "Metal2" [list "9000" "18000" "11000" "20000"]]]\n'


def segments(rail=2.0e-4, via=2.0e-4, strap=2.0e-4, pin=1.0e-5):
    return (HEADER
            + f"Metal1,2.0000,1.0000,Metal1,10.0000,1.0000,{rail:.3e}\n"
            + f"Metal1,2.4600,1.0000,Metal1,2.4600,2.3000,{pin:.3e}\n"
            + f"Metal1,10.0000,1.0000,Metal2,10.0000,1.0000,{via:.3e}\n"
            + f"Metal2,10.0000,1.0000,Metal2,10.0000,19.0000,{strap:.3e}\n")


def run(tmp_path, csv=None, cols=2, log=LOG, case="workload", scale=None, write_csv=True):
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    (tmp_path / "cells.lef").write_text(CELL_LEF)
    (tmp_path / "grid.def").write_text(DEF.format(cols=cols))
    ir = tmp_path / "ir"
    ir.mkdir(exist_ok=True)
    if write_csv:
        (ir / "VDD.current.csv").write_text(segments() if csv is None else csv)
    (ir / "VDD.log").write_text(log)
    (ir / "VDD.tcl").write_text(TCL)
    where = f"{case}={ir}" + (f"*{scale}" if scale else "")
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "grid.def"),
                           "--lef", str(tmp_path / "tech.lef"), "--lef", str(tmp_path / "cells.lef"),
                           "--case", where, "--nets", "VDD", "--json", str(tmp_path / "em.json")],
                          capture_output=True, text=True)


def test_within_limits(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "check_em: PASS" in result.stdout
    assert "Via1" in result.stdout and "Metal2" in result.stdout


def test_rail_over_limit(tmp_path):
    result = run(tmp_path, segments(rail=5.0e-4))
    assert result.returncode == 1
    assert "VDD Metal1" in result.stdout and "over" in result.stdout


def test_cuts_counted(tmp_path):
    assert run(tmp_path, segments(via=7.0e-4), cols=2).returncode == 0
    result = run(tmp_path, segments(via=7.0e-4), cols=1)
    assert result.returncode == 1
    assert "VDD Via1" in result.stdout


def test_stress_scale_over_limit(tmp_path):
    assert run(tmp_path, case="stress", scale=1.5).returncode == 0
    result = run(tmp_path, case="stress", scale=3.0)
    assert result.returncode == 1
    assert "stress VDD Metal1" in result.stdout


def test_missing_report(tmp_path):
    result = run(tmp_path, write_csv=False)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_unparsed_line(tmp_path):
    result = run(tmp_path, segments() + "Metal1,1.0,1.0,Metal1,two,1.0,1e-6\n")
    assert result.returncode == 1
    assert "not a number" in result.stdout


def test_net_without_segments(tmp_path):
    result = run(tmp_path, HEADER)
    assert result.returncode == 1
    assert "no segments" in result.stdout


def test_layer_without_limit(tmp_path):
    result = run(tmp_path, segments() + "GatPoly,2.0,1.0,GatPoly,3.0,1.0,1e-6\n")
    assert result.returncode == 1
    assert "no current limit" in result.stdout


def test_segment_off_the_layout(tmp_path):
    result = run(tmp_path, segments() + "Metal1,15.0,9.0,Metal1,16.0,9.0,1e-6\n")
    assert result.returncode == 1
    assert "no drawn shape" in result.stdout


def test_missing_ir_report_lines(tmp_path):
    result = run(tmp_path, log="SCRIPT FINISHED\n")
    assert result.returncode == 1
    assert "no IR report" in result.stdout


def test_feed_points_must_carry_the_net(tmp_path):
    result = run(tmp_path, segments(strap=1.0e-4))
    assert result.returncode == 1
    assert "feed points carry" in result.stdout
