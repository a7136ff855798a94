import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "eco_cones.py"

LEF = """MACRO sg13g2_dfrbpq_1
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1
MACRO sg13g2_and2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_and2_1
MACRO sg13g2_or2_1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_or2_1
"""

LIBERTY = """library (t) {
  cell ("sg13g2_and2_1") {
    pin ("X") {
      direction : output;
      function : "(A*B)";
    }
  }
  cell ("sg13g2_or2_1") {
    pin ("X") {
      direction : output;
      function : "(A+B)";
    }
  }
}
"""

OLD = r"""module top (clk, a, b);
  input clk;
  input a;
  input b;
  wire _1_;
  wire qa;
  wire qb;
  wire qc;
  sg13g2_dfrbpq_1 \ra$_DFF_P_  (.D(a), .CLK(clk), .RESET_B(b), .Q(qa));
  sg13g2_dfrbpq_1 \rb$_DFF_P_  (.D(b), .CLK(clk), .RESET_B(b), .Q(qb));
  sg13g2_and2_1 _5_ (.A(qa), .B(qb), .X(_1_));
  sg13g2_dfrbpq_1 \rc$_DFF_P_  (.D(_1_), .CLK(clk), .RESET_B(b), .Q(qc));
endmodule
"""

NEW = r"""module top (clk, a, b);
  input clk;
  input a;
  input b;
  wire _2_;
  wire _3_;
  wire qd;
  wire qa;
  wire qb;
  wire qc;
  sg13g2_dfrbpq_1 \ra$_DFF_P_  (.D(a), .CLK(clk), .RESET_B(b), .Q(qa));
  sg13g2_dfrbpq_1 \rb$_DFF_P_  (.D(b), .CLK(clk), .RESET_B(b), .Q(qb));
  sg13g2_or2_1 _9_ (.A(qa), .B(qb), .X(_2_));
  sg13g2_and2_1 _8_ (.A(qa), .B(qb), .X(_3_));
  sg13g2_dfrbpq_1 \rd$_DFF_P_  (.D(_3_), .CLK(clk), .RESET_B(b), .Q(qd));
  sg13g2_dfrbpq_1 \rc$_DFF_P_  (.D(_2_), .CLK(clk), .RESET_B(b), .Q(qc));
endmodule
"""


@pytest.fixture
def work(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "old.v").write_text(OLD)
    (tmp_path / "layout.v").write_text(OLD)
    return tmp_path


def run(work, new):
    (work / "new.v").write_text(new)
    return subprocess.run([sys.executable, str(SCRIPT), "--old", str(work / "old.v"), "--new", str(work / "new.v"),
                           "--layout", str(work / "layout.v"), "--top", "top", "--lef", str(work / "cells.lef"),
                           "--lib", str(work / "cells.lib"), "--out", str(work / "out.tcl"),
                           "--report", str(work / "report.txt")], capture_output=True, text=True)


def test_changed_pin_and_new_register(work):
    outcome = run(work, NEW)
    assert outcome.returncode == 0, outcome.stderr
    tcl = (work / "out.tcl").read_text()
    assert "{{rc$_DFF_P_} D {new {eco_cell_0} X}}" in tcl
    assert "eco_cell_0 sg13g2_or2_1" in tcl
    # The new register's AND is the old one, so its net is reused, not copied.
    assert "D {net {_1_}}" in tcl
    assert "comb cells copied 1" in (work / "report.txt").read_text()


def test_unchanged_design_has_no_target(work):
    outcome = run(work, OLD)
    assert outcome.returncode == 0, outcome.stderr
    assert "changed pins of named cells 0" in (work / "report.txt").read_text()


def test_fails_on_a_removed_register(work):
    outcome = run(work, NEW.replace("  sg13g2_dfrbpq_1 \\rb$_DFF_P_  (.D(b), .CLK(clk), .RESET_B(b), .Q(qb));\n", ""))
    assert outcome.returncode == 1
    assert "named cells removed" in outcome.stderr


def test_fails_on_a_cell_without_view(work):
    outcome = run(work, NEW.replace("sg13g2_or2_1", "sg13g2_xor2_1"))
    assert outcome.returncode == 2
    assert "no LEF for sg13g2_xor2_1" in outcome.stderr
