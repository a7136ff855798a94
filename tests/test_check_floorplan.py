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

# The core is sized so that the three SRAMs and a few cells fill 54% of it.
SETTINGS = """export CORE_AREA = 4.80 3.78 1590.72 336.42
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO  = 10 20
export SCAN_CHAINS = {0 clk scan_in[0] scan_out[0]} {1 clk scan_in[1] scan_out[1]} \\
                     {2 clk scan_in[2] scan_out[2]} {3 clk scan_in[3] scan_out[3]}
"""

STAGE1 = "u_bist.u_mode_sync.stage1$_DFF_PN0_"
STAGE2 = "u_bist.u_mode_sync.stage2$_DFF_PN0_"


def pin(name, layer, x, y):
    shape = "( -360 -100 ) ( 360 100 )" if layer == "Metal3" else "( -100 -360 ) ( 100 360 )"
    return (f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")


# A partition that meets every target, with two flops a chain
def small_partition():
    pins = [pin("clk", "Metal3", 360, 60000), pin("rst_n", "Metal3", 360, 62000),
            pin("desc_valid", "Metal3", 360, 64000), pin("res_valid", "Metal3", 1595160, 60000)]
    north = ["cfg_valid", "busy", "scan_en"] + [f"scan_in[{k}]" for k in range(4)] + [f"scan_out[{k}]" for k in range(4)]
    pins += [pin(name, "Metal4", 900000 + 2000 * i, 339840) for i, name in enumerate(north)]

    flops = [f"chain{k}_{end}" for k in range(3) for end in "ab"] + [STAGE1, STAGE2]
    components = [
        "u_leaf_state.u_profile.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 84800 217640 ) N",
        "u_leaf_state.u_word_b.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 84800 3780 ) FS",
        "u_leaf_state.u_word_a.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 807890 3780 ) FS",
        "u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1200000 177660 ) FS",
        "scan_en_buffer sg13g2_buf_4 + PLACED ( 1300000 177660 ) FS",
    ]
    components += [f"{flop} sg13g2_sdfrbp_1 + PLACED ( {200000 + 120000 * i} 170100 ) N" for i, flop in enumerate(flops)]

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
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1595520 340200 ) ;",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"COMPONENTS {len(components)} ;", *[f"    - {c} ;" for c in components], "END COMPONENTS",
        f"NETS {len(nets)} ;", *[f"    - {n} + USE SIGNAL ;" for n in nets], "END NETS",
        "END DESIGN", ""])


def swap(text, first, second):
    return text.replace(first, "\0").replace(second, first).replace("\0", second)


# Each fault, the change that makes it, and the words the check must print
FAULTS = [
    ("profile SRAM mirrored", lambda d, s: (d.replace("217640 ) N", "217640 ) FS"), s), "not N (R0)"),
    ("state SRAM unmirrored", lambda d, s: (d.replace("807890 3780 ) FS", "807890 3780 ) N"), s), "not FS (MX)"),
    ("cell in a halo", lambda d, s: (d.replace("( 200000 170100 )", "( 200000 150000 )"), s), "lie in the halo"),
    ("descriptor pin on the north edge", lambda d, s: (d.replace("PLACED ( 360 64000 )", "PLACED ( 700000 339840 )"), s),
     "pin desc_valid is on the north edge"),
    ("result pin at the north end", lambda d, s: (d.replace("PLACED ( 1595160 60000 )", "PLACED ( 1595160 300000 )"), s),
     "not at the south end of the east edge"),
    ("scan pin over the profile SRAM", lambda d, s: (d.replace("PLACED ( 900000 339840 )", "PLACED ( 500000 339840 )"), s),
     "lies over the profile SRAM"),
    ("scan pin on TopMetal2", lambda d, s: (d.replace("LAYER Metal4", "LAYER TopMetal2", 1), s), "is on TopMetal2"),
    ("broken chain", lambda d, s: (d.replace(" ( chain1_b SCD )", ""), s), "chain 1 forks or stops"),
    ("chain ending on a first stage", lambda d, s: (swap(d, STAGE1, STAGE2), s), "ends on the synchronizer stage"),
    ("flop left out of the scan enable", lambda d, s: (d.replace(" ( chain0_a SCE )", ""), s), "scan_en reaches"),
    ("outline too large", lambda d, s: (d, s.replace("336.42", "436.42")), "projected utilization"),
    ("signals on TopMetal2", lambda d, s: (d, s.replace("MAX_ROUTING_LAYER = TopMetal1", "MAX_ROUTING_LAYER = TopMetal2")),
     "MAX_ROUTING_LAYER is TopMetal2"),
]


def run(folder, design, settings):
    def_file = os.path.join(folder, "port.def")
    settings_file = os.path.join(folder, "config.mk")
    with open(def_file, "w") as out:
        out.write(design)
    with open(settings_file, "w") as out:
        out.write(settings)
    command = [sys.executable, CHECK, def_file, "--settings", settings_file]
    for lef in LEFS:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, small_partition(), SETTINGS)
        if code != 0:
            print("FAIL: the good case was refused\n" + output)
            failures += 1
        else:
            print("ok: the good case passes")
        for name, fault, expected in FAULTS:
            design, settings = fault(small_partition(), SETTINGS)
            code, output = run(folder, design, settings)
            if code == 1 and expected in output:
                print(f"ok: {name} is caught")
            else:
                print(f"FAIL: {name} was not caught (exit {code})\n{output}")
                failures += 1
    print(f"{len(FAULTS) + 1 - failures} of {len(FAULTS) + 1} cases behave")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
