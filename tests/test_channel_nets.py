import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "channel_nets.py"

DEF = """VERSION 5.8 ;
DESIGN shaper_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
TRACKS X 100 DO 600 STEP 480 LAYER Metal2 ;
TRACKS X 100 DO 600 STEP 480 LAYER Metal4 ;
TRACKS Y 100 DO 600 STEP 480 LAYER Metal3 ;
COMPONENTS 4 ;
    - u_port0 shaper_port + PLACED ( 10000 160000 ) N ;
    - u_port1 shaper_port + PLACED ( 10000 10000 ) FS ;
    - u_port2 shaper_port + PLACED ( 160000 160000 ) N ;
    - u_port3 shaper_port + PLACED ( 160000 10000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 155000 0 ) ( 155000 300000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 155000 80000 ) via6_7_4000_2860_1_2_1960_1960
    NEW Metal3 0 + SHAPE STRIPE ( 155000 80000 ) via3_4_4000_500_1_2_500_500 ;
END SPECIALNETS
NETS 3 ;
- time_now[0]
  ( u_port1 time_now[0] ) ( u_time_base.time_now_reg X )
  + ROUTED Metal4 0 ( 150000 20000 ) ( 150000 150000 ) ;
- cfg_link
  ( load_slew1 X ) ( u_port3 cfg_data[0] )
  + ROUTED Metal2 0 ( 152000 30000 ) ( 152000 140000 )
    NEW Metal4 0 ( 152000 140000 ) ( 152000 145000 ) ;
- short_net
  ( a Y ) ( b A )
  + ROUTED Metal2 0 ( 151000 20000 ) ( 151000 40000 ) ;
END NETS
END DESIGN
"""

NETLIST = """module shaper_top ();
 sg13g2_sdfrbp_1 u_time_base_reg (.CLK(clk), .D(x), .Q(time_now[0]));
 sg13g2_buf_4 load_slew1 (.A(relay_data), .X(cfg_link));
 sg13g2_sdfrbp_1 relay_reg (.CLK(clk), .D(y), .Q(relay_data));
 shaper_port u_port1 (.time_now({time_now[0], z}), .clk(clk));
 shaper_port u_port3 (.cfg_data({cfg_link}), .clk(clk));
endmodule
"""


def run(tmp_path, def_text=DEF, netlist=NETLIST):
    (tmp_path / "top.def").write_text(def_text)
    (tmp_path / "top.v").write_text(netlist)
    out = tmp_path / "channels.txt"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"), "--netlist", str(tmp_path / "top.v"),
         "--block-size", "140", "140", "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_counts_nets_by_class_and_free_tracks(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    south = text.split("vertical channel, north")[0]
    assert "vertical channel, south: 2 nets over half of its 140.0 um" in south
    assert "time bus               1" in south
    assert "configuration relay    1" in south
    # The strap and its via stack close the tracks beneath them.
    assert "Metal4     tracks   21, free of the grid   13" in south


def test_fails_without_routed_nets(tmp_path):
    broken = DEF.split("NETS 3 ;")[0] + "END DESIGN\n"
    result, _ = run(tmp_path, def_text=broken)
    assert result.returncode == 1
    assert "FAIL channel nets" in result.stdout


def test_fails_without_partitions(tmp_path):
    result, _ = run(tmp_path, def_text=DEF.replace("u_port2", "u_other"))
    assert result.returncode == 1
    assert "no placement for u_port2" in result.stdout


def test_fails_on_empty_netlist(tmp_path):
    result, _ = run(tmp_path, netlist="module shaper_top ();\nendmodule\n")
    assert result.returncode == 1
