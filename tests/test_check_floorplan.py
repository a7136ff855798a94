#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LEFS = [
    os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
    os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(SRAM_LEF, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]

SETTINGS = """export DIE_AREA  = 0 0 1858.56 1020.60
export CORE_AREA = 4.80 3.78 1853.76 1016.82
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO  = 10 20
export SCAN_CHAINS = {0 clk scan_in[0] scan_out[0]} {1 clk scan_in[1] scan_out[1]} \\
                     {2 clk scan_in[2] scan_out[2]} {3 clk scan_in[3] scan_out[3]}
"""

TOP_SETTINGS = """export DIE_AREA  = 0 0 3875.04 2582.00
export CORE_AREA = 10.08 50.40 3864.96 2531.60
export STRIP_WEST         = 50
export STRIP_SOUTH        = 200
export CHANNEL_HORIZONTAL = 40
export CHANNEL_VERTICAL   = 37.44
"""

STAGE1 = "u_bist.u_mode_sync.stage1$_DFF_PN0_"
STAGE2 = "u_bist.u_mode_sync.stage2$_DFF_PN0_"


def pin(name, layer, x, y):
    shape = "( -360 -100 ) ( 360 100 )" if layer == "Metal3" else "( -100 -360 ) ( 100 360 )"
    return (f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")


# Supply straps on TopMetal1, VSS 8 um east of VDD, at a pitch in um
def straps(pitch):
    lines = []
    for net, first in (("VDD", 20400), ("VSS", 28400)):
        xs = range(first, 1858560 - 2000, round(pitch * 1000))
        shapes = [f"NEW TopMetal1 4000 + SHAPE STRIPE ( {x} 3560 ) ( {x} 1017040 )" for x in xs]
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n      + ROUTED "
                     + "\n      ".join(shapes)[4:] + " ;")
    return lines


# A partition of the planned outline that meets every target, with two flops a
# chain and a block of plain cells that brings the area to 54%
def small_partition(pitch=75.84):
    pins = [pin("clk", "Metal4", 929280, 360), pin("rst_n", "Metal3", 360, 62000),
            pin("desc_valid", "Metal3", 360, 64000), pin("res_valid", "Metal3", 1858200, 60000)]
    north = ["cfg_valid", "busy", "scan_en"] + [f"scan_in[{k}]" for k in range(4)] + [f"scan_out[{k}]" for k in range(4)]
    pins += [pin(name, "Metal4", 900000 + 2000 * i, 1020240) for i, name in enumerate(north)]

    flops = [f"chain{k}_{end}" for k in range(3) for end in "ab"] + [STAGE1, STAGE2]
    components = [
        "u_leaf_state.u_profile.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84800 898040 ) N",
        "u_leaf_state.u_word_b.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 84800 3780 ) FS",
        "u_leaf_state.u_word_a.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1070930 3780 ) FS",
        "u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1200000 177660 ) FS",
        "scan_en_buffer sg13g2_buf_4 + PLACED ( 1300000 177660 ) FS",
    ]
    components += [f"{flop} sg13g2_sdfrbp_1 + PLACED ( {200000 + 120000 * i} 170100 ) N" for i, flop in enumerate(flops)]
    components += [f"bulk_{row}_{column} sg13g2_mux4_1 + PLACED ( {100000 + 10080 * column} {200000 + 3780 * row} ) N"
                   for row in range(173) for column in range(105)]

    nets = []
    for k in range(3):
        nets += [f"scan_in[{k}] ( PIN scan_in[{k}] ) ( chain{k}_a SCD )",
                 f"chain{k}_a_q ( chain{k}_a Q ) ( chain{k}_b SCD )",
                 f"chain{k}_b_q ( chain{k}_b Q ) ( PIN scan_out[{k}] )"]
    nets += [f"scan_in[3] ( PIN scan_in[3] ) ( {STAGE1} SCD )",
             f"mode_stage1 ( {STAGE1} Q ) ( {STAGE2} D ) ( {STAGE2} SCD )",
             f"mode_stage2 ( {STAGE2} Q ) ( PIN scan_out[3] )",
             "scan_en ( PIN scan_en ) ( scan_en_buffer A ) " + " ".join(f"( {f} SCE )" for f in flops[:4]),
             "scan_en_buffered ( scan_en_buffer X ) " + " ".join(f"( {f} SCE )" for f in flops[4:]) + " ( u_gate.u_cell SCE )"]

    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN shaper_port ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1858560 1020600 ) ;",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"COMPONENTS {len(components)} ;", *[f"    - {c} ;" for c in components], "END COMPONENTS",
        "SPECIALNETS 2 ;", *straps(pitch), "END SPECIALNETS",
        f"NETS {len(nets)} ;", *[f"    - {n} + USE SIGNAL ;" for n in nets], "END NETS",
        "END DESIGN", ""])


def swap(text, first, second):
    return text.replace(first, "\0").replace(second, first).replace("\0", second)


def old_outline(design, settings, top):
    """The outline before the reshape, with a top that fits it: 1.15:1."""
    design = design.replace("DIEAREA ( 0 0 ) ( 1858560 1020600 )", "DIEAREA ( 0 0 ) ( 1595520 1186920 )")
    settings = settings.replace("0 0 1858.56 1020.60", "0 0 1595.52 1186.92").replace(
        "4.80 3.78 1853.76 1016.82", "4.80 3.78 1590.72 1183.14")
    top = top.replace("0 0 3875.04 2582.00", "0 0 3348.96 2914.64").replace(
        "10.08 50.40 3864.96 2531.60", "10.08 50.40 3338.88 2864.24")
    return design, settings, top


# Each fault, the change that makes it to the partition's DEF, its settings and
# the top's settings, and the words the check must print
FAULTS = [
    ("profile SRAM mirrored", lambda d, s, t: (d.replace("898040 ) N", "898040 ) FS"), s, t), "not N (R0)"),
    ("state SRAM unmirrored", lambda d, s, t: (d.replace("1070930 3780 ) FS", "1070930 3780 ) N"), s, t), "not FS (MX)"),
    ("cell in a halo", lambda d, s, t: (d.replace("( 200000 170100 )", "( 200000 150000 )"), s, t), "lie in the halo"),
    ("descriptor pin on the north edge",
     lambda d, s, t: (d.replace("PLACED ( 360 64000 )", "PLACED ( 700000 1020240 )"), s, t),
     "pin desc_valid is on the north edge"),
    ("result pin at the north end",
     lambda d, s, t: (d.replace("PLACED ( 1858200 60000 )", "PLACED ( 1858200 900000 )"), s, t),
     "not at the south end of the east edge"),
    ("clock pin off the middle",
     lambda d, s, t: (d.replace("PLACED ( 929280 360 )", "PLACED ( 500000 360 )"), s, t),
     "pin clk is on the south edge at x 500.00, not within 1 um of the middle"),
    ("clock pin on the west edge",
     lambda d, s, t: (d.replace(pin("clk", "Metal4", 929280, 360), pin("clk", "Metal3", 360, 60000)), s, t),
     "pin clk is on the west edge"),
    ("clock pin missing",
     lambda d, s, t: (d.replace(pin("clk", "Metal4", 929280, 360), ""), s, t),
     "pin clk is missing"),
    ("scan pin over the profile SRAM",
     lambda d, s, t: (d.replace("PLACED ( 900000 1020240 )", "PLACED ( 500000 1020240 )"), s, t),
     "lies over the profile SRAM"),
    ("scan pin on TopMetal2", lambda d, s, t: (d.replace("LAYER Metal4", "LAYER TopMetal2", 1), s, t), "is on TopMetal2"),
    ("broken chain", lambda d, s, t: (d.replace(" ( chain1_b SCD )", ""), s, t), "chain 1 forks or stops"),
    ("chain ending on a first stage", lambda d, s, t: (swap(d, STAGE1, STAGE2), s, t), "ends on the synchronizer stage"),
    ("flop left out of the scan enable", lambda d, s, t: (d.replace(" ( chain0_a SCE )", ""), s, t), "scan_en reaches"),
    ("core too large", lambda d, s, t: (d, s.replace("1853.76 1016.82", "1853.76 1216.82"), t), "projected utilization"),
    ("signals on TopMetal2",
     lambda d, s, t: (d, s.replace("MAX_ROUTING_LAYER = TopMetal1", "MAX_ROUTING_LAYER = TopMetal2"), t),
     "MAX_ROUTING_LAYER is TopMetal2"),
    ("die unlike the settings", lambda d, s, t: (d.replace("1858560 1020600 )", "1858560 1024380 )"), s, t),
     "is not the settings' DIE_AREA"),
    ("top outline left as it was", lambda d, s, t: (d, s, old_outline(d, s, t)[2]), "does not fit four partitions"),
    ("tall partition", lambda d, s, t: old_outline(d, s, t), "the top's aspect 1.149"),
    ("strap pitch off the column rule", lambda d, s, t: (small_partition(pitch=77.76), s, t), "not a whole number"),
]


def run(folder, design, settings, top_settings):
    def_file = os.path.join(folder, "port.def")
    settings_file = os.path.join(folder, "config.mk")
    top_file = os.path.join(folder, "top.mk")
    with open(def_file, "w") as out:
        out.write(design)
    with open(settings_file, "w") as out:
        out.write(settings)
    with open(top_file, "w") as out:
        out.write(top_settings)
    command = [sys.executable, CHECK, def_file, "--settings", settings_file, "--top-settings", top_file]
    for lef in LEFS:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, small_partition(), SETTINGS, TOP_SETTINGS)
        if code != 0:
            print("FAIL: the good case was refused\n" + output)
            failures += 1
        else:
            print("ok: the good case passes")
        for name, fault, expected in FAULTS:
            code, output = run(folder, *fault(small_partition(), SETTINGS, TOP_SETTINGS))
            if code == 1 and expected in output:
                print(f"ok: {name} is caught")
            else:
                print(f"FAIL: {name} was not caught (exit {code})\n{output}")
                failures += 1
    print(f"{len(FAULTS) + 1 - failures} of {len(FAULTS) + 1} cases behave")
    return 1 if failures else 0


def test_check_floorplan():
    assert main() == 0


if __name__ == "__main__":
    sys.exit(main())
