#!/usr/bin/env python3
import argparse
import os
import sys

# MUTANTS
# Number of the sign-off draw: the file, the line, its text as committed, the lines that replace it, and
# the nets that carry the change itself. Each change acts where the sign-off netlist places the mutant,
# which can be narrower than the line.
MUTANTS = {
    # syn_write_word of row 5 alone takes the undo word whenever neither commit stage writes. The other
    # outputs of that branch, and the other rows, keep the condition.
    3: (
        "rtl/ppu_flip_trial.sv",
        497,
        "      end else if (u5_valid && u5_write[r]) begin",
        [
            "      end else if (r == 5 && !(u5_valid && u5_write[r])) begin",
            "        syn_write_word[r] = u5_check[r][8:4];",
            "      end else if (u5_valid && u5_write[r]) begin",
        ],
        [],
    ),
    # SE of the clock gate of reliability bank 1 held high. The draw names the gate's line in
    # ppu_clock_gate.sv, but every bank shares that module, so the pin is tied at the bank's instance.
    10: (
        "rtl/ppu_top.sv",
        222,
        "      .gate_test        (gate_test),",
        [
            "      .gate_test        (b == 1 ? 1'b1 : gate_test),",
        ],
        [
            "g_rel[1].u_mem_rel.gate_test",
            "g_rel[1].u_mem_rel.u_clock_gate.test_enable",
            "g_rel[1].u_mem_rel.u_clock_gate.u_icg.SE",
            "g_rel[1].u_mem_rel.u_clock_gate.u_icg.enable_latched",
            "g_rel[1].u_mem_rel.u_clock_gate.u_icg.GCLK",
            "g_rel[1].u_mem_rel.u_clock_gate.gated_clk",
            "g_rel[1].u_mem_rel.ram_clk",
            "g_rel[1].u_mem_rel.u_ram.clk",
        ],
    ),
    # Caught by the bench: the sector controller accepts only while the core is in reset.
    12: (
        "rtl/ppu_sector_ctrl.sv",
        131,
        "  assign accept = sos_seen & ~sector_active & ~mbist_active & ~reset;",
        [
            "  assign accept = sos_seen & ~sector_active & ~mbist_active & reset;",
        ],
        [],
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Write the source of one mutant of the sign-off draw.")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--files", default="rtl/files.f", help="file list of the RTL")
    parser.add_argument("--out", required=True, help="folder for the changed file and its file list")
    args = parser.parse_args()

    path, line, committed, replacement, unpaired = MUTANTS[args.number]
    with open(path) as source:
        lines = source.read().split("\n")
    if line > len(lines) or lines[line - 1] != committed:
        found = lines[line - 1] if line <= len(lines) else "(end of file)"
        sys.exit("%s:%d: expected %r, found %r" % (path, line, committed, found))

    # CHANGED COPY
    os.makedirs(args.out, exist_ok=True)
    changed = os.path.join(args.out, os.path.basename(path))
    with open(changed, "w") as copy:
        copy.write("\n".join(lines[: line - 1] + replacement + lines[line:]))

    # FILE LIST
    with open(args.files) as listing:
        files = listing.read().split()
    if path not in files:
        sys.exit("%s: %s is not in the list" % (args.files, path))
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(changed if name == path else name for name in files) + "\n")

    # UNPAIRED NETS
    with open(os.path.join(args.out, "unpaired.txt"), "w") as listing:
        listing.write("".join(name + "\n" for name in unpaired))

    print("Mutant %d: %s:%d changed in %s" % (args.number, path, line, changed))


if __name__ == "__main__":
    main()
