#!/usr/bin/env python3
"""Each rule of tools/mutant_netlist.py picks its cell on a sound input and fails on each bad one.

The inputs are small netlists and a small Liberty file written here; no build is needed.
Prints one line per case and 'N passed, N failed'; exits 1 if any case goes the wrong way."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = [sys.executable, os.path.join(HERE, "mutant_netlist.py")]

LIBERTY = """\
library (small) {
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AND2x4_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# _1_ feeds a register that reaches no port; _2_ feeds the register behind port q
SOUND = """\
module top (clk, a, b, q, scan_out);
 input clk;
 input a;
 input b;
 output q;
 output scan_out;
 AND2x2_ASAP7_75t_L _1_ (.A(a),
    .B(b),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \\inner$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(n2));
 AND2x2_ASAP7_75t_L _2_ (.A(a),
    .B(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L \\outer$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(n4));
 BUFx2_ASAP7_75t_L _3_ (.A(n4),
    .Y(q));
 assign scan_out = n2;
endmodule
"""

# No register output reaches the port: q is a buffered input
NO_OUTPUT_REGISTER = """\
module top (clk, a, b, q);
 input clk;
 input a;
 input b;
 output q;
 AND2x2_ASAP7_75t_L _1_ (.A(a),
    .B(b),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_L \\inner$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(n2));
 BUFx2_ASAP7_75t_L _3_ (.A(a),
    .Y(q));
endmodule
"""

NO_AND2 = SOUND.replace("AND2x2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L").replace("    .B(b),\n", "").replace("    .B(n2),\n", "")

UNREAD = SOUND.replace(" BUFx2_ASAP7_75t_L _3_ (.A(n4),", " BUFx2_ASAP7_75t_L _3_ .A(n4),")

UNKNOWN_CELL = SOUND.replace("BUFx2_ASAP7_75t_L _3_", "BUFx9_ASAP7_75t_L _3_")


OR2 = "OR2x2_ASAP7_75t_L"


def run(folder, netlist_text, rule, extra=()):
    netlist = os.path.join(folder, "net.v")
    out = os.path.join(folder, "out.v")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)
    if os.path.exists(out):
        os.remove(out)
    command = TOOL + ["--rule", rule, "--netlist", netlist, "--out", out,
                      "--lib", os.path.join(folder, "small.lib")] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    # "cell:NEW_TYPE" for each line whose cell type the copy changed
    changed = None
    if os.path.exists(out):
        with open(out) as handle:
            out_lines = handle.readlines()
        changed = []
        for before, after in zip(netlist_text.splitlines(True), out_lines):
            if before != after:
                changed.append("%s:%s" % (after.split()[1], after.split()[0]))
        if len(out_lines) != len(netlist_text.splitlines(True)):
            changed.append("line count")
    return result.returncode, result.stdout, changed


def main():
    cases = [
        # name, netlist, rule, extra options, exit wanted, and on exit 0 the changed cells wanted
        # (cell:new type), on exit 1 the message wanted
        ("first rule takes the first AND2x2", SOUND, "first", [], 0, ["_1_:" + OR2]),
        ("port-cone takes the AND2x2 behind the output register", SOUND, "port-cone",
         ["--ignore-port", "scan_out*"], 0, ["_2_:" + OR2]),
        ("port-cone with the scan output kept takes the inner register's AND2x2", SOUND, "port-cone", [],
         0, ["_1_:" + OR2]),
        ("port-cone from port q takes the AND2x2 behind q's register", SOUND, "port-cone",
         ["--port", "q"], 0, ["_2_:" + OR2]),
        ("port-cone from the scan output alone takes the inner register's AND2x2", SOUND, "port-cone",
         ["--port", "scan_out"], 0, ["_1_:" + OR2]),
        ("port-cone fails on a --port that matches no output port", SOUND, "port-cone",
         ["--port", "ring_out*"], 1, "no output port matches --port ring_out*"),
        ("port-cone fails on a --port that --ignore-port took off", SOUND, "port-cone",
         ["--ignore-port", "scan_out*", "--port", "scan_out"], 1, "no output port matches --port scan_out"),
        ("port-cone fails on a netlist with no output register", NO_OUTPUT_REGISTER, "port-cone", [], 1,
         "no AND2x2_ASAP7_75t_L cell fits the rule port-cone"),
        ("first fails on a netlist with no AND2x2", NO_AND2, "first", [], 1,
         "no AND2x2_ASAP7_75t_L cell fits the rule first"),
        ("a statement that does not parse fails", UNREAD, "port-cone", [], 1, "statement not read"),
        ("a cell without a Liberty cell fails", UNKNOWN_CELL, "port-cone", [], 1,
         "no Liberty cell for BUFx9_ASAP7_75t_L"),
        ("--to writes the named cell at the rule's cell", SOUND, "port-cone",
         ["--ignore-port", "scan_out*", "--to", "AND2x4_ASAP7_75t_L"], 0, ["_2_:AND2x4_ASAP7_75t_L"]),
        ("--to a cell with other pins fails", SOUND, "port-cone", ["--to", "BUFx2_ASAP7_75t_L"], 1,
         "has other pins than"),
        ("--to a cell without a Liberty cell fails", SOUND, "port-cone", ["--to", "OR2x9_ASAP7_75t_L"], 1,
         "no Liberty cell for OR2x9_ASAP7_75t_L (--to)"),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "small.lib"), "w") as handle:
            handle.write(LIBERTY)
        for name, text, rule, extra, want_exit, want in cases:
            status, output, changed = run(folder, text, rule, extra)
            if want_exit == 0:
                good = status == 0 and changed == want
            else:
                good = status == want_exit and changed is None and want in output
            if good:
                passed += 1
            else:
                failed += 1
            print("%s: %s (exit %d, cells %s; %s)" % ("PASS" if good else "FAIL", name, status, changed,
                                                      output.strip().splitlines()[-1] if output.strip() else "no output"))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
