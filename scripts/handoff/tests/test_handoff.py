# ============================================================================
# test_handoff.py
# The hand-off scripts' own checks, each seen to fail on a bad input
# ============================================================================
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts" / "handoff"

REPORT = """# bump lattice 50.0 um, pad 16.0 um, offset 22.500 24.000, parity 0
net          x_um      y_um points
VDD        22.500    24.000      8
VSS        22.500    74.000      8
VSS        72.500    24.000      8
VDD_SW     72.500    74.000      8
# bumps VDD 1 VDD_SW 1 VSS 2
"""


def points(x, y, offsets):
    return [f'  ["M9", {x + dx:.3f}, {y + dy:.3f}],' for dx in offsets for dy in (-6, -2, 2, 6)]


def toml(vdd_sw_net="VDD_SW"):
    power, ground = (-6, 2), (-2, 6)
    nets = {"VDD": points(22.5, 24, power), "VSS": points(22.5, 74, ground) + points(72.5, 24, ground),
            "VDD_SW": []}
    nets[vdd_sw_net] += points(72.5, 74, power)
    text = "[power.sources]\n"
    for net in ("VDD", "VDD_SW", "VSS"):
        text += f"{net} = [\n" + "\n".join(nets[net]) + "\n]\n"
    return text


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True)


def test_bump_map_matches_the_grid_report(tmp_path):
    (tmp_path / "b.toml").write_text(toml())
    (tmp_path / "g.rpt").write_text(REPORT)
    out = run(SCRIPTS / "bump_map.py", tmp_path / "b.toml", tmp_path / "g.rpt", tmp_path / "b.csv")
    assert out.returncode == 0, out.stdout + out.stderr
    rows = (tmp_path / "b.csv").read_text().splitlines()
    assert rows[0] == "bump,net,x_um,y_um,pad_um,layer,feed_points"
    assert "B03,VDD_SW,72.500,74.000,16.000,M9,8" in rows


def test_bump_map_fails_on_a_bump_of_the_wrong_net(tmp_path):
    # The VDD_SW pad's points filed under VDD: the report's VDD_SW row is left without feed points
    (tmp_path / "b.toml").write_text(toml(vdd_sw_net="VDD"))
    (tmp_path / "g.rpt").write_text(REPORT)
    out = run(SCRIPTS / "bump_map.py", tmp_path / "b.toml", tmp_path / "g.rpt", tmp_path / "b.csv")
    assert out.returncode == 1
    assert "MISS" in out.stdout


SDC = """# title
# ============================================================================
create_clock -name core_clk -period 833.3 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 330 [get_ports a]
set_false_path -from [get_ports b] -to [get_ports c] ;# b is static
"""
REFERENCE = ("clock\treference_pin\tcorner\ttop_mean_ps\treference_ps\toffset_ps\n" +
             "".join(f"core_clk\tr/CLK\t{c}\t400.0\t400.1\t+0.1\n" for c in ("SS", "TT", "FF")))
INSERTION = ("clock\tcorner\tgroup\tregisters\tmean_ps\tmin_ps\tmax_ps\tskew_ps\tinsertion_ps\n" +
             "".join(f"core_clk\t{c}\t{g}\t10\t400.0\t390.0\t410.0\t20.0\t420.0\n" for c in ("SS", "TT", "FF") for g in ("all", "top")))


def sdc_run(tmp_path, text):
    (tmp_path / "m.sdc").write_text(text)
    (tmp_path / "r.tsv").write_text(REFERENCE)
    (tmp_path / "i.tsv").write_text(INSERTION)
    return run(SCRIPTS / "sdc.py", "func", tmp_path / "m.sdc", tmp_path / "r.tsv", tmp_path / "i.tsv", "a build",
               tmp_path / "out.sdc")


def test_sdc_writes_the_reference_in(tmp_path):
    out = sdc_run(tmp_path, SDC)
    assert out.returncode == 0, out.stdout + out.stderr
    text = (tmp_path / "out.sdc").read_text()
    assert "set_input_delay -clock core_clk -reference_pin [get_pins {r/CLK}] -max 330 [get_ports a]" in text
    assert "source" not in text.split("\n# With the block")[1] and "$core" not in text


def test_sdc_fails_on_an_exception_without_reason(tmp_path):
    out = sdc_run(tmp_path, SDC.replace(" ;# b is static", ""))
    assert out.returncode != 0 and "without its reason" in out.stderr


def test_sdc_fails_when_a_helper_variable_is_left(tmp_path):
    out = sdc_run(tmp_path, SDC + "set_output_delay {*}$other -max 1 [get_ports d]\n")
    assert out.returncode != 0 and "depends on the helper" in out.stderr


def test_report_fails_on_a_missing_view(tmp_path):
    out = run(SCRIPTS / "report.py", tmp_path, "a build")
    assert out.returncode == 1
    assert "FAIL" in (tmp_path / "handoff.tsv").read_text()
