#!/usr/bin/env python3
"""Each check of scripts/handoff.py passes on a sound input and fails on each bad one.

The inputs are small files written here, shaped like the hand-off's views; no build is needed.
Prints one line per case and 'N passed, N failed'; exits 1 if any case goes the wrong way."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = [sys.executable, os.path.join(HERE, "handoff.py")]

GOOD_SDC = """\
# kells_slice func mode: built from commit 4567def89abc; constraints/kells_slice_func.sdc last changed in commit 0123abc
# clk budgets count from u_a/CLK: 199.3 ps at ss (mean register arrival 199.0 ps)
current_design kells_slice
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 700.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_a/CLK}] [get_ports {d_valid}]
"""

GOOD_SLACK = """\
handoff: slack source ss setup WNS 80.459 TNS 0.000 hold WNS 30.379 TNS 0.000
handoff: slack source ff setup WNS 173.718 TNS 0.000 hold WNS 11.291 TNS 0.000
handoff: endpoints source 26346 timed, 12645 unconstrained, setup sum 16309714.2, hold sum 769018.2
"""

FLOW_LOG = """\
flow: 6_final ss setup WNS 80.5 ps TNS 0.0 ps, hold WNS 30.4 ps TNS 0.0 ps
flow: 6_final ff setup WNS 173.7 ps TNS 0.0 ps, hold WNS 11.3 ps TNS 0.0 ps
"""


def lef(pins="", supply="", obs="     RECT  0 0 100 50 ;\n"):
    return f"""\
VERSION 5.8 ;
MACRO top
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN ig0_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.07 20.024 ;
    END
  END ig0_tvalid
  PIN eg0_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  99.93 20 100 20.024 ;
    END
  END eg0_tvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  50 0 50.032 0.07 ;
    END
  END clk
{pins}  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      CLASS BUMP ;
      LAYER M9 ;
        RECT  10 10 12 26 ;
    END
{supply}  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      CLASS BUMP ;
      LAYER M9 ;
        RECT  20 10 22 26 ;
    END
  END VSS
  OBS
    LAYER M4 ;
{obs}  END
END top
END LIBRARY
"""


LEF_RULES = ["--edge", "W:ig*:M4,M6", "--edge", "E:eg*:M4,M6", "--edge", "S:*:M7", "--bumps", "VDD:1", "--bumps", "VSS:1"]


def liberty(corner, voltage, temperature, clock_to_output, name=None):
    return f"""\
library ({name or 'top_' + corner}) {{
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  cell ("top") {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {{
 values("100,110");
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {{
 values("120,130");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {{
 values("{clock_to_output},300");
        }}
      }}
    }}
  }}
}}
"""


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(arguments):
    result = subprocess.run(TOOL + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = []
    with tempfile.TemporaryDirectory() as folder:
        # SDC
        source = "constraints/kells_slice_func.sdc"
        cases.append(("sdc: sound", True, ["sdc", write(folder, "good.sdc", GOOD_SDC), "--source", source]))
        cases.append(("sdc: sources the helper", False,
                      ["sdc", write(folder, "source.sdc", GOOD_SDC + "source /opt/signoff/sdc.tcl\n"), "--source", source]))
        cases.append(("sdc: calls at_mean_arrival", False,
                      ["sdc", write(folder, "mean.sdc", GOOD_SDC + "set_input_delay {*}[at_mean_arrival clk] 1 [all_inputs]\n"),
                       "--source", source]))
        cases.append(("sdc: no header line", False,
                      ["sdc", write(folder, "header.sdc", "\n".join(GOOD_SDC.splitlines()[1:]) + "\n"), "--source", source]))
        cases.append(("sdc: built commit given", True,
                      ["sdc", write(folder, "built.sdc", GOOD_SDC), "--source", source, "--commit", "4567def89abc"]))
        cases.append(("sdc: built commit of a modified checkout", True,
                      ["sdc", write(folder, "modified.sdc", GOOD_SDC.replace("4567def89abc;", "4567def89abc+modified;")),
                       "--source", source, "--commit", "4567def89abc+modified"]))
        cases.append(("sdc: header names another built commit", False,
                      ["sdc", write(folder, "commit.sdc", GOOD_SDC), "--source", source, "--commit", "89abc4567def"]))
        cases.append(("sdc: header without the built commit", False,
                      ["sdc", write(folder, "old.sdc", GOOD_SDC.replace(
                          "built from commit 4567def89abc; constraints/kells_slice_func.sdc last changed in commit 0123abc",
                          "from constraints/kells_slice_func.sdc at commit 0123abc")), "--source", source]))
        cases.append(("sdc: header without the constraint file's commit", False,
                      ["sdc", write(folder, "nochange.sdc", GOOD_SDC.replace(" last changed in commit 0123abc", "")),
                       "--source", source]))
        cases.append(("sdc: header names another file", False,
                      ["sdc", write(folder, "other.sdc", GOOD_SDC.replace("kells_slice_func", "kells_slice_shift", 1)),
                       "--source", source]))
        cases.append(("sdc: empty", False, ["sdc", write(folder, "empty.sdc", ""), "--source", source]))

        # Slack read-back
        original = write(folder, "source.slack", GOOD_SLACK)
        written = write(folder, "written.slack", GOOD_SLACK.replace("source", "written"))
        flow = write(folder, "6_final.log", FLOW_LOG)
        cases.append(("slack: same", True, ["slack", "--source", original, "--written", written, "--flow-log", flow]))
        cases.append(("slack: hold WNS differs", False,
                      ["slack", "--source", original, "--written",
                       write(folder, "hold.slack", GOOD_SLACK.replace("source", "written").replace("11.291", "11.281"))]))
        cases.append(("slack: one endpoint's budget differs", False,
                      ["slack", "--source", original, "--written",
                       write(folder, "sum.slack", GOOD_SLACK.replace("source", "written").replace("16309714.2", "16309514.2"))]))
        cases.append(("slack: a corner missing", False,
                      ["slack", "--source", original, "--written",
                       write(folder, "corner.slack", "".join(line + "\n" for line in GOOD_SLACK.replace("source", "written").splitlines()
                                                              if " ff " not in line))]))
        cases.append(("slack: unread line", False,
                      ["slack", "--source", original, "--written",
                       write(folder, "junk.slack", GOOD_SLACK.replace("source", "written") + "garbage\n")]))
        cases.append(("slack: final report differs", False,
                      ["slack", "--source", original, "--written", written, "--flow-log",
                       write(folder, "other.log", FLOW_LOG.replace("80.5", "79.5"))]))
        cases.append(("slack: final report without figures", False,
                      ["slack", "--source", original, "--written", written, "--flow-log", write(folder, "none.log", "flow: done\n")]))

        # LEF
        cases.append(("lef: sound", True, ["lef", write(folder, "good.lef", lef())] + LEF_RULES))
        north = "  PIN ring_in[0]\n    USE SIGNAL ;\n    PORT\n      LAYER M7 ;\n        RECT  40 49.93 40.032 50 ;\n    END\n  END ring_in[0]\n"
        cases.append(("lef: a south pin on the north edge", False, ["lef", write(folder, "north.lef", lef(pins=north))] + LEF_RULES))
        layer = "  PIN ig1_tvalid\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT  0 22 0.07 22.024 ;\n    END\n  END ig1_tvalid\n"
        cases.append(("lef: an ingress pin on M5", False, ["lef", write(folder, "layer.lef", lef(pins=layer))] + LEF_RULES))
        extra = "    PORT\n      LAYER M8 ;\n        RECT  0 4 0.04 6 ;\n    END\n"
        cases.append(("lef: a supply port that is no bump", False, ["lef", write(folder, "supply.lef", lef(supply=extra))] + LEF_RULES))
        cases.append(("lef: an obstruction past the die", False,
                      ["lef", write(folder, "obs.lef", lef(obs="     RECT  0 -0.023 100 50.023 ;\n"))] + LEF_RULES))
        cases.append(("lef: edge rail metal within the overhang", True,
                      ["lef", write(folder, "rails.lef", lef(obs="     RECT  0 -0.023 100 50.023 ;\n"))] + LEF_RULES
                      + ["--rail-overhang", "0.023"]))
        cases.append(("lef: an obstruction past the overhang", False,
                      ["lef", write(folder, "overhang.lef", lef(obs="     RECT  0 -0.030 100 50 ;\n"))] + LEF_RULES
                      + ["--rail-overhang", "0.023"]))
        cases.append(("lef: an obstruction past the west edge", False,
                      ["lef", write(folder, "west.lef", lef(obs="     RECT  -0.010 0 100 50 ;\n"))] + LEF_RULES
                      + ["--rail-overhang", "0.023"]))
        cases.append(("lef: fewer bump ports than sites", False,
                      ["lef", write(folder, "bumps.lef", lef())] + LEF_RULES[:-4] + ["--bumps", "VDD:14", "--bumps", "VSS:1"]))

        # Liberty
        ss = write(folder, "top_ss.lib", liberty("ss", 0.63, 100.0, 250))
        tt = write(folder, "top_tt.lib", liberty("tt", 0.70, 25.0, 180))
        ff = write(folder, "top_ff.lib", liberty("ff", 0.77, 0.0, 140))
        cases.append(("libs: sound", True, ["libs", "--ss", ss, "--tt", tt, "--ff", ff]))
        cases.append(("libs: the fast view with the slow clock-to-output", False,
                      ["libs", "--ss", ss, "--tt", tt, "--ff", write(folder, "slow_ff.lib", liberty("ff", 0.77, 0.0, 250))]))
        cases.append(("libs: a view of another corner", False,
                      ["libs", "--ss", ss, "--tt", ss, "--ff", ff]))
        cases.append(("libs: no clock tree path", False,
                      ["libs", "--ss", write(folder, "tree_ss.lib", liberty("ss", 0.63, 100.0, 250).replace("max_clock_tree_path", "x")),
                       "--tt", tt, "--ff", ff]))

        # Stage record
        stage_in = write(folder, "stage.in", "input\n")
        stage_out = write(folder, "stage.out", "output\n")
        record = os.path.join(folder, "stage.record")
        stage = ["stage", "--record", record, "--inputs", stage_in, "--outputs", stage_out]
        cases.append(("stage: record written", True, stage + ["--write"]))
        cases.append(("stage: as recorded", True, stage))
        # the input changes before this case runs
        cases.append(("stage: an input changed", False, stage, lambda: write(folder, "stage.in", "changed input\n")))

        # Manifest
        root = os.path.join(folder, "handoff")
        os.makedirs(os.path.join(root, "base", "top"))
        write(root, "base/top/top.v", "module top; endmodule\n")
        write(root, "base/top/top.lef", "")
        entry = "base/top/top.v=build/top/6_final.v=signoff/top.toml"
        manifest = ["manifest", "--root", root, "--out", os.path.join(folder, "manifest.tsv"), "--commit", "0123abc"]
        cases.append(("manifest: sound", True, manifest + ["--entry", entry]))
        cases.append(("manifest: a missing view", False,
                      manifest + ["--entry", entry, "--entry", "base/top/top.gds=build/top/6_final.gds=signoff/top.toml"]))
        cases.append(("manifest: an empty view", False,
                      manifest + ["--entry", entry, "--entry", "base/top/top.lef=build/top/top.lef=signoff/top.toml"]))
        cases.append(("manifest: a release without a passed run", False, manifest + ["--entry", entry, "--require-release"]))

        passed = failed = 0
        for case in cases:
            name, should_pass, arguments = case[:3]
            if len(case) > 3:
                case[3]()
            code, output = run(arguments)
            if code not in (0, 1, 3):
                right = False
            else:
                right = (code == 0) == should_pass
            if right:
                passed += 1
                print(f"handoff test: {name}: {'passes' if should_pass else 'fails'} as it should")
            else:
                failed += 1
                print(f"handoff test: {name}: WRONG, exit {code}")
                print(output[-1500:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
