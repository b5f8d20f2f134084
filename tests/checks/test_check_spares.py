"""Spare-cell check on a small made-up layout"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"

LEF = """VERSION 5.8 ;
MACRO LOGIC16
  CLASS CORE ;
  SIZE 16.2 BY 1.08 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END LOGIC16
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R
MACRO DECAPx10_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.188 BY 0.27 ;
END DECAPx10_ASAP7_75t_R
"""

# Three logic cells along a 100 um strip, with a spare cluster at 25 um and one at 75 um
COMPONENTS = """\
- u_west LOGIC16 + PLACED ( 0 9000 ) N ;
- u_middle LOGIC16 + PLACED ( 41900 9000 ) N ;
- u_east LOGIC16 + PLACED ( 83800 9000 ) N ;
- fill_0 DECAPx10_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
- spare_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 24000 10000 ) N ;
- spare_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 24400 10000 ) N ;
- spare_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 25000 10000 ) N ;
- spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 26200 10000 ) N ;
- spare_1_0 NAND2x1_ASAP7_75t_R + PLACED ( 74000 10000 ) N ;
- spare_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 74400 10000 ) N ;
- spare_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 75000 10000 ) N ;
- spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 76200 10000 ) N ;
"""

FLOP_PINS = ("D", "SE", "SI", "CLK")


def tie_net(cluster, free_gates, free_flop=True, floating=()):
    pins = [(f"spare_{cluster}_{index}", pin) for index in free_gates for pin in ("A", "B")]
    if free_flop:
        pins += [(f"spare_{cluster}_2", pin) for pin in FLOP_PINS]
    members = " ".join(f"( {name} {pin} )" for name, pin in pins if f"{name}/{pin}" not in floating)
    return f"- spare_{cluster}_low ( spare_{cluster}_tie L ) {members} + USE SIGNAL ;"


# Nets of A0, where every spare is free
A0_NETS = [
    "- west_out ( u_west Y ) ( u_middle A ) + USE SIGNAL ;",
    "- middle_out ( u_middle Y ) ( u_east A ) + USE SIGNAL ;",
    "- out ( u_east Y ) ( PIN out ) + USE SIGNAL ;",
    tie_net(0, (0, 1)),
    tie_net(1, (0, 1)),
]

# Nets of a change that puts spare_1_0 between the middle and east cells
ONE_USED_NETS = [
    "- west_out ( u_west Y ) ( u_middle A ) ( spare_1_0 B ) + USE SIGNAL ;",
    "- middle_out ( u_middle Y ) ( spare_1_0 A ) + USE SIGNAL ;",
    "- eco_out ( spare_1_0 Y ) ( u_east A ) + USE SIGNAL ;",
    "- out ( u_east Y ) ( PIN out ) + USE SIGNAL ;",
    tie_net(0, (0, 1)),
    tie_net(1, (1,)),
]

# Nets of a change that also takes spare_1_1 for a flag, leaving no free gate in the east
BOTH_USED_NETS = [
    "- west_out ( u_west Y ) ( u_middle A ) ( spare_1_0 B ) + USE SIGNAL ;",
    "- middle_out ( u_middle Y ) ( spare_1_0 A ) ( spare_1_1 A ) + USE SIGNAL ;",
    "- eco_out ( spare_1_0 Y ) ( u_east A ) ( spare_1_1 B ) + USE SIGNAL ;",
    "- eco_flag ( spare_1_1 Y ) ( PIN flag ) + USE SIGNAL ;",
    "- out ( u_east Y ) ( PIN out ) + USE SIGNAL ;",
    tie_net(0, (0, 1)),
    tie_net(1, ()),
]


def write_def(folder, nets, components=COMPONENTS):
    component_lines = components.strip().splitlines()
    text = "\n".join([
        "VERSION 5.8 ;",
        "DESIGN strip ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 100000 20000 ) ;",
        f"COMPONENTS {len(component_lines)} ;",
        *component_lines,
        "END COMPONENTS",
        "PINS 2 ;",
        "- out + NET out + DIRECTION OUTPUT + USE SIGNAL ;",
        "- flag + NET eco_flag + DIRECTION OUTPUT + USE SIGNAL ;",
        "END PINS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
        "",
    ])
    layout = folder / "strip.def"
    layout.write_text(text)
    return layout


def run(folder, layout, *extra):
    lef = folder / "cells.lef"
    lef.write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--lef", str(lef), *extra],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_all_free_passes(tmp_path):
    result = run(tmp_path, write_def(tmp_path, A0_NETS))
    assert result.returncode == 0
    assert "check_spares: gates: 4 free, 0 used" in result.stdout
    assert "check_spares: flops: 2 free, 0 used" in result.stdout
    assert "1.0 um2 or 1.96% of 53.5 um2" in result.stdout
    assert "distance to a free spare gate: PASS, farthest cell 24.8 um at (50.0, 9.5)" in result.stdout
    assert "check_spares: PASS" in result.stdout


def test_one_gate_used_passes(tmp_path):
    result = run(tmp_path, write_def(tmp_path, ONE_USED_NETS))
    assert result.returncode == 0
    assert "check_spares: gates: 3 free, 1 used (NAND2x1 1)" in result.stdout
    assert "check_spares: used in spare_1: 1 gate" in result.stdout
    assert "check_spares: tie cells: 2 free, 0 used" in result.stdout
    assert "3 free gates, 2 free flops and 2 free tie cells, 1.0 um2 or 1.80%" in result.stdout
    assert "distance to a free spare gate: PASS, farthest cell 25.2 um" in result.stdout
    assert "check_spares: PASS" in result.stdout


def test_a_used_spare_fails_where_none_may_be_used(tmp_path):
    result = run(tmp_path, write_def(tmp_path, ONE_USED_NETS), "--max-used", "0")
    assert result.returncode == 1
    assert "check_spares: spares used: FAIL, 1 used, at most 0" in result.stdout
    assert "check_spares: FAIL, 1 checks failed" in result.stderr


def test_no_used_spare_passes_where_none_may_be_used(tmp_path):
    result = run(tmp_path, write_def(tmp_path, A0_NETS), "--max-used", "0")
    assert result.returncode == 0
    assert "check_spares: spares used: PASS, 0 used, at most 0" in result.stdout


def test_east_gates_used_up_fails(tmp_path):
    result = run(tmp_path, write_def(tmp_path, BOTH_USED_NETS))
    assert result.returncode == 1
    assert "check_spares: gates: 2 free, 2 used (NAND2x1 2)" in result.stdout
    assert "distance to a free spare gate: FAIL, farthest cell 67.9 um at (91.9, 9.5)" in result.stdout
    assert "distance to a free spare flop: PASS" in result.stdout
    assert "check_spares: FAIL, 1 checks failed" in result.stderr


def test_floating_input_fails(tmp_path):
    nets = A0_NETS[:-1] + [tie_net(1, (0, 1), floating=("spare_1_2/CLK",))]
    result = run(tmp_path, write_def(tmp_path, nets))
    assert result.returncode == 1
    assert "check_spares: flops: 2 free, 0 used" in result.stdout
    assert "inputs tied: FAIL, 1 spare inputs on no net ['spare_1_2/CLK']" in result.stdout


def test_output_on_a_net_without_load_fails(tmp_path):
    nets = A0_NETS + ["- dangling ( spare_0_1 Y ) + USE SIGNAL ;"]
    result = run(tmp_path, write_def(tmp_path, nets))
    assert result.returncode == 1
    assert "check_spares: gates: 4 free, 0 used" in result.stdout
    assert "outputs open: FAIL, 1 free spares with an output on a net ['spare_0_1 dangling']" in result.stdout


def test_tie_net_driving_logic_counts_the_tie_used(tmp_path):
    nets = A0_NETS[:-1] + [tie_net(1, (0, 1)).replace(" + USE", " ( u_west A ) + USE")]
    result = run(tmp_path, write_def(tmp_path, nets))
    assert "check_spares: tie cells: 1 free, 1 used (TIELOx1 1)" in result.stdout


def test_area_over_limit_fails(tmp_path):
    result = run(tmp_path, write_def(tmp_path, A0_NETS), "--max-area-pct", "1.5")
    assert result.returncode == 1
    assert "check_spares: area: FAIL" in result.stdout


def test_master_missing_from_lef_fails(tmp_path):
    components = COMPONENTS + "- u_stray INVx1_ASAP7_75t_R + PLACED ( 50000 1000 ) N ;\n"
    result = run(tmp_path, write_def(tmp_path, A0_NETS, components))
    assert result.returncode == 1
    assert "check_spares: read: FAIL, KeyError: 'INVx1_ASAP7_75t_R'" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run(tmp_path, tmp_path / "none.def")
    assert result.returncode == 1
    assert "check_spares: read: FAIL, FileNotFoundError" in result.stdout
