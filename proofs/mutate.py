#!/usr/bin/env python3
import argparse
import pathlib
import sys

# each edit names a file, its module, the one-based line and the exact text that the line must hold;
# a replacement of None deletes the line
# the survivor edits are the mutations that the sign-off command's draws left alive, and the
# observable edits are different mutations that a proof must reject; a proof of a property
# of the unmodified design has only an observable edit, written under the module's own name
EDITS = {
    "readout_idle": {
        "survivor": [
            ("rtl/top/lpm_readout.sv", "lpm_readout", 105, "          issue_lane <= 3'd0;", None),
        ],
        "observable": [
            ("rtl/top/lpm_readout.sv", "lpm_readout", 105, "          issue_lane <= 3'd0;",
             "          issue_lane <= 3'd1;"),
        ],
    },
    "readout_receive": {
        "survivor": [
            ("rtl/top/lpm_readout.sv", "lpm_readout", 193, "      receive_span <= 4'd0;",
             "      receive_span <= 4'd8;"),
        ],
        "observable": [
            ("rtl/top/lpm_readout.sv", "lpm_readout", 197, "      receive_span <= 4'd0;",
             "      receive_span <= 4'd8;"),
        ],
    },
    "term_carry_save": {
        "survivor": [
            ("rtl/lane/lpm_csa_tree.sv", "lpm_csa_tree", 51,
             "        assign row[2 * group] = first ^ second ^ third;",
             "        assign row[2 * group] = ((first ^ second) | ((level == 3 && group == 0) ? WIDTH'(2) : '0)) ^ third;"),
            ("rtl/lane/lpm_product_cs.sv", "lpm_product_cs", 84, "  lpm_csa_tree #(",
             "  lpm_csa_tree_mutant #("),
        ],
        "observable": [
            ("rtl/lane/lpm_csa_tree.sv", "lpm_csa_tree", 51,
             "        assign row[2 * group] = first ^ second ^ third;",
             "        assign row[2 * group] = ((first ^ second) | ((level == 3 && group == 0) ? WIDTH'(1 << 20) : '0)) ^ third;"),
            ("rtl/lane/lpm_product_cs.sv", "lpm_product_cs", 84, "  lpm_csa_tree #(",
             "  lpm_csa_tree_mutant #("),
        ],
    },
    "tilt_finish": {
        "survivor": [
            ("rtl/top/lpm_amp_fit.sv", "lpm_amp_fit", 151,
             "      finish <= weighted_valid & (weighted_lane == 3'd7);",
             "      finish <= weighted_valid & ({1'b1, weighted_lane[1:0]} == 3'd7);"),
        ],
        "observable": [
            ("rtl/top/lpm_amp_fit.sv", "lpm_amp_fit", 151,
             "      finish <= weighted_valid & (weighted_lane == 3'd7);",
             "      finish <= weighted_valid & (weighted_lane == 3'd6);"),
        ],
    },
    "flush_done": {
        "rename": False,
    },
    "profile_latency": {
        "rename": False,
        "observable": [
            ("rtl/lane/lpm_profile_port.sv", "lpm_profile_port", 104, "      prof_valid <= readout_issued;",
             "      prof_valid <= readout;"),
        ],
    },
    "load_order": {
        "rename": False,
        "observable": [
            ("rtl/top/lpm_dist.sv", "lpm_dist", 90, "      tap_ready <= ~count_zero | open_between;",
             "      tap_ready <= 1'b1;"),
        ],
    },
    "readout_spacing": {
        "rename": False,
        "observable": [
            ("rtl/top/lpm_readout.sv", "lpm_readout", 98, "        cooldown <= 5'(FIT_SPACING);",
             "        cooldown <= 5'(FIT_SPACING - 1);"),
        ],
    },
    "reset_length": {
        "rename": False,
        "observable": [
            ("rtl/top/lpm_rst_bridge.sv", "lpm_rst_bridge", 25, "  assign rst_n = side_rst_n & released;",
             "  assign rst_n = released | flush_done;"),
        ],
    },
    "scale_gate": {
        "survivor": [
            ("rtl/lane/lpm_ingest.sv", "lpm_ingest", 31, "    .enable      (ctl_load | ~rst_sync_n),",
             "    .enable      (ctl_load | rst_sync_n),"),
        ],
        "observable": [
            ("rtl/lane/lpm_ingest.sv", "lpm_ingest", 40, "      scale <= coef_scale;",
             "      scale <= 16'd2048;"),
        ],
    },
}


def mutate(root, edits, out, rename):
    files = {}
    for path, module, number, expected, replacement in edits:
        lines = files.setdefault((path, module), (root / path).read_text().splitlines())
        if number > len(lines) or lines[number - 1] != expected:
            found = lines[number - 1] if number <= len(lines) else "(end of file)"
            sys.exit(f"mutate: {path}:{number} holds {found!r}, expected {expected!r}")
        lines[number - 1] = replacement
    out.mkdir(parents=True, exist_ok=True)
    for (path, module), lines in files.items():
        name = module
        if rename:
            header = f"module {module}"
            starts = [index for index, line in enumerate(lines)
                      if line is not None and line.split("(")[0].split("#")[0].strip() == header]
            if len(starts) != 1:
                sys.exit(f"mutate: {path} does not declare module {module} exactly once")
            lines[starts[0]] = lines[starts[0]].replace(header, f"{header}_mutant", 1)
            name = f"{module}_mutant"
        text = "\n".join(line for line in lines if line is not None) + "\n"
        target = out / f"{name}.sv"
        target.write_text(text)
        print(f"mutate: {target} from {path}")


def main():
    parser = argparse.ArgumentParser(description="write a mutated copy of RTL modules for a proof")
    parser.add_argument("proof", choices=sorted(EDITS))
    parser.add_argument("kind", choices=["survivor", "observable"])
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent.parent)
    args = parser.parse_args()
    entry = EDITS[args.proof]
    if args.kind not in entry:
        print(f"mutate: {args.proof} has no {args.kind} edit, so its proof reads the RTL as it is")
        return
    mutate(args.root, entry[args.kind], args.out, entry.get("rename", True))


if __name__ == "__main__":
    main()
