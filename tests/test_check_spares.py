#!/usr/bin/env python3
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_spares  # noqa: E402


def macro(name, width, pins):
    lines = [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 3.78 ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}", ""]
    return "\n".join(lines)


LEF = "\n".join([
    "VERSION 5.8 ;",
    macro("sg13g2_sdfrbp_1", 18.24, [("CLK", "INPUT"), ("D", "INPUT"), ("RESET_B", "INPUT"), ("SCD", "INPUT"),
                                     ("SCE", "INPUT"), ("Q", "OUTPUT"), ("Q_N", "OUTPUT")]),
    macro("sg13g2_nand2_1", 1.92, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    macro("sg13g2_buf_8", 7.68, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_tielo", 1.92, [("L_LO", "OUTPUT")]),
    macro("sg13g2_tiehi", 1.92, [("L_HI", "OUTPUT")]),
    macro("shaper_port", 100, [("scan_in[0]", "INPUT"), ("scan_out[0]", "OUTPUT")]),
    "END LIBRARY", ""])

CONFIG = """# SPARE CELLS
export SPARE_CELLS  = sg13g2_sdfrbp_1:1 \\
                      sg13g2_nand2_1:1
export SPARE_GROUPS = {north u_north.*} \\
                      {south u_south.*}
"""


# A top with three registers in each of two groups, one chain from the north
# group through a partition and the south group, a clock tap, and one flop,
# one gate and a tie pair of spares beside each group
def layout(edits=(), south_at=(150, 100)):
    components = [("u_port0", "shaper_port", 300, 250)]
    components += [("clk_tap", "sg13g2_buf_8", 60, 300)]
    for group, (x, y) in (("north", (150, 500)), ("south", (150, 100))):
        for i in range(3):
            components.append((f"u_{group}.value\\[{i}\\]$_DFF_P_", "sg13g2_sdfrbp_1", x + 20 * i, y))
    for group, (x, y) in (("north", (150, 520)), ("south", (south_at[0], south_at[1] + 20))):
        components += [(f"spare_{group}_r1_1", "sg13g2_sdfrbp_1", x, y), (f"spare_{group}_r1_2", "sg13g2_nand2_1", x + 20, y),
                       (f"spare_{group}_r1_tielo1", "sg13g2_tielo", x + 24, y),
                       (f"spare_{group}_r1_tiehi1", "sg13g2_tiehi", x + 28, y)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN shaper_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;", "",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines += ["END COMPONENTS", "PINS 3 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER Metal4 ( -100 -360 ) ( 100 360 )",
              "        + PLACED ( 500000 999640 ) S ;",
              "    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;",
              "    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;",
              "END PINS",
              "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS"]
    nets = [("clk", ["( PIN clk )", "( clk_tap A )"]),
            ("clk_tap_net", ["( clk_tap X )"] + [f"( u_{g}.value\\[{i}\\]$_DFF_P_ CLK )" for g in ("north", "south")
                                                 for i in range(3)]
             + [f"( spare_{g}_r1_1 CLK )" for g in ("north", "south")])]
    previous = "( PIN scan_in[0] )"
    chain = [f"u_north.value\\[{i}\\]$_DFF_P_" for i in range(3)]
    for name in chain:
        nets.append((f"{name}_scan", [previous, f"( {name} SCD )"]))
        previous = f"( {name} Q )"
    nets.append(("port_in", [previous, "( u_port0 scan_in[0] )"]))
    previous = "( u_port0 scan_out[0] )"
    for i in range(3):
        name = f"u_south.value\\[{i}\\]$_DFF_P_"
        nets.append((f"{name}_scan", [previous, f"( {name} SCD )"]))
        previous = f"( {name} Q )"
    nets.append(("scan_out[0]", [previous, "( PIN scan_out[0] )"]))
    for g in ("north", "south"):
        nets.append((f"spare_{g}_r1_tielo1_net", [f"( spare_{g}_r1_tielo1 L_LO )", f"( spare_{g}_r1_1 D )", f"( spare_{g}_r1_1 SCD )",
                                               f"( spare_{g}_r1_1 SCE )", f"( spare_{g}_r1_2 A )", f"( spare_{g}_r1_2 B )"]))
        nets.append((f"spare_{g}_r1_tiehi1_net", [f"( spare_{g}_r1_tiehi1 L_HI )", f"( spare_{g}_r1_1 RESET_B )"]))
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(pins[:3]))
        if pins[3:]:
            lines.append("      " + " ".join(pins[3:]))
        lines.append("      + USE SIGNAL + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )")
        lines.append("      NEW Metal3 ( 1000 3000 ) ( 4000 * ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    text = "\n".join(lines)
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    return text


def run(tmp_path, def_text, config=CONFIG, reach=150, lef=LEF):
    (tmp_path / "top.def").write_text(def_text)
    (tmp_path / "config.mk").write_text(config)
    (tmp_path / "cells.lef").write_text(lef)
    result = subprocess.run([sys.executable, CHECK, str(tmp_path / "top.def"), "--config", str(tmp_path / "config.mk"),
                             "--lef", str(tmp_path / "cells.lef"), "--reach-um", str(reach)],
                            capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_good_layout_passes(tmp_path):
    status, verdict, output = run(tmp_path, layout())
    assert status == 0, output
    assert verdict.startswith("PASS spare cells: 2 groups in 2 clusters, 4 spares, 4 tie cells, 1 chains")
    assert "scan_out[0]         6           1       0" in output


def test_untied_input_fails(tmp_path):
    status, verdict, output = run(tmp_path, layout([("( spare_north_r1_2 B )", "")]))
    assert status != 0
    assert "spare_north_r1_2 B is open" in output


def test_input_on_logic_fails(tmp_path):
    text = layout([("( spare_south_r1_2 A ) ( spare_south_r1_2 B )", "( spare_south_r1_2 A )"),
                   ("( u_south.value\\[0\\]$_DFF_P_ Q )", "( u_south.value\\[0\\]$_DFF_P_ Q ) ( spare_south_r1_2 B )")])
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "spare_south_r1_2 B is on u_south.value[1]$_DFF_P__scan, which no tie cell drives" in output


def test_reset_tied_low_fails(tmp_path):
    text = layout([("( spare_north_r1_1 SCE )", "( spare_north_r1_1 SCE ) ( spare_north_r1_1 RESET_B )"),
                   ("( spare_north_r1_tiehi1 L_HI ) ( spare_north_r1_1 RESET_B )", "( spare_north_r1_tiehi1 L_HI )")])
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "spare_north_r1_1 RESET_B is tied low, not high" in output


def test_clock_off_the_tree_fails(tmp_path):
    text = layout([("( spare_north_r1_1 CLK ) ", ""),
                   ("( spare_north_r1_2 A ) ( spare_north_r1_2 B )", "( spare_north_r1_2 A ) ( spare_north_r1_2 B ) ;\n"
                    "    - gate_clock ( spare_north_r1_2 Y ) ( spare_north_r1_1 CLK )")])
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "spare_north_r1_1 CLK reaches spare_north_r1_2 (sg13g2_nand2_1), not port clk" in output


def test_spare_in_chain_fails(tmp_path):
    # The chain runs from the north group's last register through the spare flop into the partition.
    text = layout([("( spare_north_r1_1 D ) ( spare_north_r1_1 SCD )", "( spare_north_r1_1 D )"),
                   ("( u_north.value\\[2\\]$_DFF_P_ Q ) ( u_port0 scan_in[0] )",
                    "( u_north.value\\[2\\]$_DFF_P_ Q ) ( spare_north_r1_1 SCD ) ;\n"
                    "    - spare_out ( spare_north_r1_1 Q ) ( u_port0 scan_in[0] )")])
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "spare_north_r1_1 is on the chain of scan_out[0]" in output


def test_spare_group_too_far_fails(tmp_path):
    status, verdict, output = run(tmp_path, layout(south_at=(800, 100)))
    assert status != 0
    assert "group south: 3 of 3 registers lie over 150 um from every spare cluster" in output
    status, verdict, output = run(tmp_path, layout(south_at=(800, 100)), reach=1000)
    assert status == 0, output


@pytest.mark.parametrize("edits, message", [
    ([("    - spare_north_r1_2 sg13g2_nand2_1 + PLACED ( 170000 520000 ) N ;\n", ""),
      ("( spare_north_r1_2 A ) ( spare_north_r1_2 B )", "")],
     "cluster north_r1: mix differs from SPARE_CELLS, short {'sg13g2_nand2_1': 1}"),
    ([("END COMPONENTS", "    - spare_north_r1_3 sg13g2_tielo + PLACED ( 190000 520000 ) N ;\nEND COMPONENTS")],
     "cluster north_r1: mix differs from SPARE_CELLS, extra {'sg13g2_tielo': 1}"),
    ([("END COMPONENTS", "    - spare_south_r1_3 sg13g2_nand2_1 + PLACED ( 190000 120000 ) N ;\nEND COMPONENTS")],
     "cluster south_r1: mix differs from SPARE_CELLS, extra {'sg13g2_nand2_1': 1}"),
    ([("END COMPONENTS", "    - spare_west_1 sg13g2_nand2_1 + PLACED ( 10000 120000 ) N ;\nEND COMPONENTS")],
     "spare_west_1 belongs to no spare group"),
])
def test_wrong_count_fails(tmp_path, edits, message):
    status, verdict, output = run(tmp_path, layout(edits))
    assert status != 0
    assert message in output


def test_used_spare_fails(tmp_path):
    text = layout([("( spare_south_r1_2 A ) ( spare_south_r1_2 B )", "( spare_south_r1_2 A ) ( spare_south_r1_2 B ) ;\n"
                    "    - used ( spare_south_r1_2 Y ) ( u_south.value\\[0\\]$_DFF_P_ D )")])
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "spare_south_r1_2 Y drives 1 pins" in output


@pytest.mark.parametrize("edits, message", [
    ([("END COMPONENTS", "    spare_south_r1_3 sg13g2_nand2_1 ;\nEND COMPONENTS")], "can't read"),
    ([("    - clk_tap_net ( clk_tap X )", "    - clk_tap_net ( clk_tap X ) junk")], "can't read 'junk'"),
    ([("END NETS", "")], "expected END NETS"),
    ([("UNITS DISTANCE MICRONS 1000 ;", "")], "no UNITS line"),
    ([("DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;", "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\nFLOORPLAN x ;")],
     "can't read 'FLOORPLAN x ;'"),
])
def test_unreadable_layout_fails(tmp_path, edits, message):
    status, verdict, _ = run(tmp_path, layout(edits))
    assert status != 0
    assert message in verdict


@pytest.mark.parametrize("config, message", [
    (CONFIG.replace("export SPARE_GROUPS", "export OTHER_GROUPS"), "no SPARE_GROUPS"),
    (CONFIG.replace("sg13g2_nand2_1:1", "sg13g2_nand2_1"), "bad SPARE_CELLS entry"),
    (CONFIG.replace("{south u_south.*}", "south u_south.*"), "can't read SPARE_GROUPS"),
])
def test_bad_settings_fail(tmp_path, config, message):
    status, verdict, _ = run(tmp_path, layout(), config=config)
    assert status != 0
    assert message in verdict


def test_master_without_lef_fails(tmp_path):
    status, verdict, _ = run(tmp_path, layout(), lef=LEF.replace("MACRO sg13g2_buf_8", "MACRO sg13g2_buf_16").replace(
        "END sg13g2_buf_8", "END sg13g2_buf_16"))
    assert status != 0
    assert "no LEF for sg13g2_buf_8" in verdict


def test_missing_layout_fails(tmp_path):
    (tmp_path / "config.mk").write_text(CONFIG)
    (tmp_path / "cells.lef").write_text(LEF)
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", "spare-check",
                             f"CHECK_TOP_DEF={tmp_path / 'none.def'}", f"SPARE_CONFIG={tmp_path / 'config.mk'}",
                             f"CHECK_TOP_LEFS={tmp_path / 'cells.lef'}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL spare cells: can't read" in result.stdout


def test_make_target_passes(tmp_path):
    (tmp_path / "top.def").write_text(layout())
    (tmp_path / "config.mk").write_text(CONFIG)
    (tmp_path / "cells.lef").write_text(LEF)
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", "spare-check",
                             f"CHECK_TOP_DEF={tmp_path / 'top.def'}", f"SPARE_CONFIG={tmp_path / 'config.mk'}",
                             f"CHECK_TOP_LEFS={tmp_path / 'cells.lef'}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS spare cells" in result.stdout


def test_top_settings_are_read():
    settings = check_spares.read_settings(os.path.join(ROOT, "flow", "shaper_top", "config.mk"),
                                          ["SPARE_CELLS", "SPARE_GROUPS"])
    mix = check_spares.parse_mix(settings["SPARE_CELLS"])
    groups = check_spares.parse_groups(settings["SPARE_GROUPS"])
    assert mix["sg13g2_sdfrbp_1"] == 2 and sum(mix.values()) == 14
    assert list(groups) == [f"{kind}{strip}" for strip in range(4) for kind in ("leaf", "reply", "stage")] \
        + ["registers", "time_base", "input", "output"]
    assert "g_oam[2].u_oam.*3" in groups["stage2"]


def test_patterns_take_brackets_literally():
    expression = check_spares.pattern_regexp("g_oam[0].u_oam.*3")
    assert expression.match(check_spares.register_name("g_oam[0].u_oam.leaf3[5]$_DFF_PP0_"))
    assert expression.match(check_spares.register_name("g_oam[0].u_oam.valid3$_DFF_PP0_"))
    assert not expression.match(check_spares.register_name("g_oam0.u_oam.leaf3[5]$_DFF_PP0_"))
    assert not expression.match(check_spares.register_name("g_oam[0].u_oam.leaf1[3]$_DFF_PP0_"))
