import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
VIEWS = REPO / "flow/handoff/model_views.py"
READBACK = REPO / "flow/handoff/model_readback.tcl"
LOADS = [1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16]
SDC_LOAD = 4.0

# A small model in the form that write_timing_model writes, with one input
# and a two-bit output bus, and the block figures that it must reproduce.
# The output tables are straight lines in the load, so the wrapper's
# interpolation at the SDC load is exact and the good pair matches to the
# rounding of the figures.
CHECKS = {("setup", "rise"): 52.0, ("setup", "fall"): 48.5, ("hold", "rise"): 21.25, ("hold", "fall"): 19.75}
OUTPUTS = {"late": 600.0, "early": 450.0}
EDGES = {"rise": (0.0, 5.0), "fall": (8.0, 4.0)}


def output_value(bit, side, edge, load):
    return OUTPUTS[side] + EDGES[edge][0] + bit + 2.5 * load


def raw_table(name, values):
    index = ",  ".join(f"{load:.5f}" for load in LOADS)
    return [f"        {name}(template_1) {{", f'          index_1("{index}");',
            f'          values("{",".join(f"{value:.5f}" for value in values)}");', "        }"]


def raw_library():
    index = ",  ".join(f"{load:.5f}" for load in LOADS)
    lines = ["library (almonte_emt_func_slow) {", '  comment                        : "";',
             "  delay_model                    : table_lookup;", "  capacitive_load_unit (1,fF);",
             '  current_unit                   : "1mA";', '  pulling_resistance_unit        : "1kohm";',
             '  time_unit                      : "1ps";', '  voltage_unit                   : "1v";']
    for kind in ("input", "output"):
        for edge in ("rise", "fall"):
            lines.append(f"  {kind}_threshold_pct_{edge} : 50;")
    for bound, value in (("lower", 10), ("upper", 90)):
        for edge in ("rise", "fall"):
            lines.append(f"  slew_{bound}_threshold_pct_{edge} : {value};")
    lines += ["  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
              f'    index_1("{index}");', "  }",
              '  type ("data") {', "    base_type : array;", "    data_type : bit;", "    bit_width : 2;",
              "    bit_from : 1;", "    bit_to : 0;", "  }",
              '  cell ("almonte_emt") {', "    area : 100.000", "    is_macro_cell : true;",
              '    pin("clk") {', "      direction : input;", "      clock : true;", "      capacitance : 2.0000;",
              "    }", '    pin("valid") {', "      direction : input;", "      capacitance : 1.5000;"]
    for kind in ("hold", "setup"):
        lines += ["      timing() {", '        related_pin : "clk";', f"        timing_type : {kind}_rising;"]
        for edge in ("rise", "fall"):
            lines += [f"        {edge}_constraint(scalar) {{", '          values("1.00000");', "        }"]
        lines.append("      }")
    lines += ["    }", '    bus("data") {', "      bus_type : data;", "      direction : output;",
              "      capacitance : 0.0000;"]
    for bit in (1, 0):
        lines += [f'    pin("data[{bit}]") {{', "      direction : output;", "      capacitance : 0.5000;",
                  "      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;"]
        for edge in ("rise", "fall"):
            lines += raw_table(f"cell_{edge}", [500.0 + load for load in LOADS])
            lines += raw_table(f"{edge}_transition", [10.0 + load for load in LOADS])
        lines += ["      }", "    }"]
    lines += ["    }", "  }", "}"]
    return "\n".join(lines) + "\n"


def write_case(folder):
    (folder / "raw.lib").write_text(raw_library())
    arcs = ["port\tclock\tclock_edge\tarc\tdata_edge\tload_ff\tvalue_ps\tslew_ps\tpath_end\tbound_ps"]
    block = ["port\tclock\tclock_edge\tarc\tdata_edge\tvalue_ps\tpath_end\tbound_ps"]
    for (arc, edge), value in CHECKS.items():
        arcs.append(f"valid\tclk\trise\t{arc}\t{edge}\t\t{value:.2f}\t\tvalid_q/D\t")
        block.append(f"valid\tclk\trise\t{arc}\t{edge}\t{value:.2f}\tvalid_q/D\t")
    for bit in (1, 0):
        for side in OUTPUTS:
            for edge, (_, slope) in EDGES.items():
                for load in LOADS:
                    arcs.append(f"data[{bit}]\tclk\trise\t{side}\t{edge}\t{load:.5f}\t"
                                f"{output_value(bit, side, edge, load):.2f}\t{10 + slope * load:.2f}\tdata_q/QN\t")
                block.append(f"data[{bit}]\tclk\trise\t{side}\t{edge}\t{output_value(bit, side, edge, SDC_LOAD):.2f}"
                             f"\tdata_q/QN\t")
    (folder / "arcs.tsv").write_text("\n".join(arcs) + "\n")
    (folder / "block.tsv").write_text("\n".join(block) + "\n")
    (folder / "slews.tsv").write_text("port\trise_min_ps\trise_max_ps\tfall_min_ps\tfall_max_ps\tgate_load_ff\n"
                                      "clk\t0.00\t0.00\t0.00\t0.00\t1.0000\nvalid\t0.00\t0.00\t0.00\t0.00\t0.7500\n")
    header = "port\tdirection\tsetup_slack_ps\thold_slack_ps\tmacro_pins\tsram_ends\n"
    (folder / "ports.tsv").write_text(header + "clk\tclock\t\t\t\t\nvalid\tinput\t100.0\t50.0\t\t\n"
                                      "data[0]\toutput\t100.0\t50.0\t\t\ndata[1]\toutput\t100.0\t50.0\t\t\n")
    (folder / "bank_ports.tsv").write_text(header)
    sdc = ["set_units -time ps -capacitance fF", "current_design almonte_emt",
           "set_operating_conditions -analysis_type on_chip_variation",
           "create_clock -name clk -period 1000.0000 [get_ports {clk}]", "set_propagated_clock [get_clocks {clk}]",
           "set_timing_derate -early 0.9500", "set_timing_derate -late 1.0500",
           "set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {valid}]"]
    for bit in (1, 0):
        sdc.append(f"set_load -pin_load {SDC_LOAD:.4f} [get_ports {{data[{bit}]}}]")
        sdc.append(f"set_output_delay 200.0000 -clock [get_clocks {{clk}}] -add_delay [get_ports {{data[{bit}]}}]")
    (folder / "case.sdc").write_text("\n".join(sdc) + "\n")


def run(command, **kwargs):
    return subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=REPO, **kwargs)


def build(folder):
    result = run([sys.executable, str(VIEWS), "build", "--revision", "base", "--period", "1000",
                  "--wrapper", str(folder / "wrapper.v"),
                  "--view", "func", "slow", str(folder / "raw.lib"), str(folder / "arcs.tsv"), str(folder / "slews.tsv"),
                  str(folder / "case.sdc"), str(folder / "ports.tsv"), str(folder / "bank_ports.tsv"),
                  str(folder / "model.lib")])
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "model.lib", folder / "model_early.lib"


def readback(folder, late, early):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not on PATH, so the model cannot be read back"
    environment = dict(os.environ, HANDOFF_CORNER="slow", HANDOFF_VIEW_LIB=str(late), HANDOFF_VIEW_EARLY_LIB=str(early),
                       HANDOFF_WRAPPER=str(folder / "wrapper.v"), HANDOFF_SDC=str(folder / "case.sdc"),
                       HANDOFF_BLOCK=str(folder / "block.tsv"), HANDOFF_OUT=str(folder / "readback.tsv"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = run([sta, "-no_init", "-no_splash", "-exit", "-threads", "1", str(READBACK)], env=environment)
    assert result.returncode == 0 and "READBACK" in result.stdout, result.stdout[-3000:] + result.stderr
    return folder / "readback.tsv"


def compare(folder, readback_path):
    return run([sys.executable, str(VIEWS), "compare", "--revision", "base", "--period", "1000", "--tolerance", "1.0",
                "--report", str(folder / "model_vs_sta.rpt"), "--failed", str(folder / "failed.rpt"),
                "--view", "func", "slow", str(folder / "block.tsv"), str(readback_path), str(folder / "model.lib")])


@pytest.fixture
def case(tmp_path):
    write_case(tmp_path)
    return tmp_path


def test_model_pair_reads_back_to_the_block_figures(case):
    late, early = build(case)
    assert "library (almonte_emt_func_slow_early)" in early.read_text()
    result = compare(case, readback(case, late, early))
    assert result.returncode == 0, result.stdout + result.stderr
    report = (case / "model_vs_sta.rpt").read_text()
    assert "func SS (model.lib): 3 ports, 12 arcs" in report
    assert report.rstrip().endswith("PASS")
    assert not (case / "failed.rpt").exists()


# Each bad model moves one arc 10 ps towards optimism in the library that
# the analysis of that arc reads: setup and late arcs in the max library,
# hold and early arcs in the min library.
@pytest.mark.parametrize("port, arc, edge, library", [
    ("data[1]", "early", "rise", "early"),
    ("data[0]", "late", "fall", "late"),
    ("valid", "setup", "rise", "late"),
    ("valid", "hold", "fall", "early"),
])
def test_comparison_fails_on_one_arc_10_ps_optimistic(case, port, arc, edge, library):
    late, early = build(case)
    bad = case / f"bad_{library}.lib"
    result = run([sys.executable, str(VIEWS), "degrade", "--lib", str(late if library == "late" else early),
                  "--port", port, "--arc", arc, "--edge", edge, "--by", "10", "--output", str(bad)])
    assert result.returncode == 0, result.stdout + result.stderr
    pair = (bad, early) if library == "late" else (late, bad)
    result = compare(case, readback(case, *pair))
    assert result.returncode != 0
    assert f"{port} {arc} {edge} from clk is 10.00 ps optimistic, over the tolerance of 1 ps" in result.stdout
    assert "1 arcs of the model are optimistic or unmatched" in result.stderr
    assert not (case / "model_vs_sta.rpt").exists()
    assert (case / "failed.rpt").read_text().count("ps optimistic, over the tolerance") == 1


def test_comparison_fails_on_an_arc_that_the_model_lacks(case):
    late, early = build(case)
    readback_path = readback(case, late, early)
    lines = [line for line in readback_path.read_text().splitlines() if not line.startswith("valid\tclk\trise\thold\trise")]
    readback_path.write_text("\n".join(lines) + "\n")
    result = compare(case, readback_path)
    assert result.returncode != 0
    assert "the block times valid clk rise hold rise, and the model has no such arc" in result.stdout
