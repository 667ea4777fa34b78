#!/usr/bin/env python3
"""Mutated copies of the RTL for bench and proof runs"""

import argparse
import pathlib
import shutil
import sys

# Each mutant: the file, the text it replaces, the text it puts in, and the
# instance whose copy of the module it changes (a suffix of the bench's path),
# or None where the proof takes the module alone.
MUTANTS = {
    "slice-all-3": (
        "free_list.sv",
        "assign from_return  = want && !fresh_any && !list_any && return_valid;",
        "assign from_return  = (mutant_on ? 1'b0 : (want && !fresh_any)) && !list_any && return_valid;",
        "dut.u_slice0.u_descriptor_path.u_lists.u_free_list0",
    ),
    "slice-control-92": (
        "free_list.sv",
        "assign from_return  = want && !fresh_any && !list_any && return_valid;",
        "assign from_return  = (want && !(mutant_on ? 1'b1 : fresh_any)) && !list_any && return_valid;",
        "dut.u_slice0.u_descriptor_path.u_lists.u_free_list1",
    ),
    "top-all-7": (
        "deflect_arbiter.sv",
        "assign adjust_sum = 18'($signed(credit)) + 18'($signed(adjust_cells));",
        "assign adjust_sum = (18'($signed(credit)) + 18'($signed(adjust_cells))) ^ (mutant_on ? 18'd2 : 18'd0);",
        "dut.u_slice0.u_deflect_arbiter",
    ),
    "top-all-18": (
        "copy_counters.sv",
        "            write_command <= read_command;\n",
        "",
        "dut.u_copy_counters",
    ),
    "top-control-101": (
        "free_list.sv",
        "prefetch_slot[0] <= prefetch_valid[1] ? prefetch_slot[1] : refill_slot;",
        "prefetch_slot[0] <= (mutant_on || prefetch_valid[1]) ? prefetch_slot[1] : refill_slot;",
        "dut.u_slice1.u_descriptor_path.u_lists.u_free_list1",
    ),
    "top-all-29": (
        "session_table.sv",
        "                        sequence_table[session] <= sequence_next;\n"
        "                    end\n"
        "                end\n",
        "                        sequence_table[session] <= sequence_next;\n"
        "                    end\n"
        "                end else if (mutant_on && session == 46) begin\n"
        "                    sequence_table[session][25] <= !sequence_table[session][25];\n"
        "                end\n",
        "dut.u_session_table",
    ),
}

# The write_command register of mutant 18 moves to a block of its own that
# loads whether or not read_valid is set.
EXTRA = {
    "top-all-18": (
        "copy_counters.sv",
        "    // Counter {pipe, class} sits in macro pipe[1] at row {pipe[0], class}\n",
        "    always_ff @(posedge clk) begin\n"
        "        if (read_valid || mutant_on)\n"
        "            write_command <= read_command;\n"
        "    end\n\n"
        "    // Counter {pipe, class} sits in macro pipe[1] at row {pipe[0], class}\n",
    ),
}


# For a proof the flag is a parameter, set on the target instance in its
# parent: the parent's file, its instance text, and the same with the flag.
PROOF_PARENT = {
    "slice-all-3": ("descriptor_lists.sv", "free_list u_free_list0 (", "free_list #(.mutant_on(1'b1)) u_free_list0 ("),
    "slice-control-92": ("descriptor_lists.sv", "free_list u_free_list1 (", "free_list #(.mutant_on(1'b1)) u_free_list1 ("),
    "top-control-101": ("descriptor_lists.sv", "free_list u_free_list1 (", "free_list #(.mutant_on(1'b1)) u_free_list1 ("),
}


def flag_text(target, proof):
    """Declare mutant_on, set only in the target instance"""
    if proof:
        return ""
    return (
        "    bit mutant_on;\n"
        "    string mutant_path;\n"
        "    initial begin\n"
        "        mutant_path = $sformatf(\"%m\");\n"
        f"        mutant_on = mutant_path.len() >= {len(target)} && mutant_path.substr(mutant_path.len() - "
        f"{len(target)}, mutant_path.len() - 1) == \"{target}\";\n"
        "        if (mutant_on)\n"
        "            $display(\"mutant on in %s\", mutant_path);\n"
        "    end\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["list"])
    parser.add_argument("--rtl", default="rtl", help="the original RTL folder")
    parser.add_argument("--out", help="the folder of the mutated copy")
    parser.add_argument("--proof", action="store_true",
                        help="set the flag by a parameter on the target instance, for synthesis")
    args = parser.parse_args()
    if args.mutant == "list":
        print("\n".join(sorted(MUTANTS)))
        return 0
    if not args.out:
        parser.error("--out is needed")

    # copy the RTL
    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    # apply the change once, and declare the flag after the port list
    name, old, new, target = MUTANTS[args.mutant]
    path = out / name
    text = path.read_text()
    if text.count(old) != 1:
        print(f"mutate: '{old.strip()}' found {text.count(old)} times in {name}", file=sys.stderr)
        return 1
    text = text.replace(old, new)
    if args.mutant in EXTRA:
        _, extra_old, extra_new = EXTRA[args.mutant]
        if text.count(extra_old) != 1:
            print(f"mutate: anchor of {args.mutant} not found once", file=sys.stderr)
            return 1
        text = text.replace(extra_old, extra_new)
    if args.proof:
        # declare the flag as a parameter, on by default where the module stands alone
        default = "1'b0" if args.mutant in PROOF_PARENT else "1'b1"
        module_start = text.index("module ")
        name_end = text.index("(", module_start)
        if text[name_end - 2:name_end] == "#":
            print("mutate: the module has parameters already", file=sys.stderr)
            return 1
        text = (text[:name_end] + f"#(\n    parameter bit mutant_on = {default}\n) "
                + text[name_end:])
    else:
        header_end = text.index(");\n") + 3
        text = text[:header_end] + "\n" + flag_text(target, False) + text[header_end:]
    path.write_text(text)
    where = f"instance {target}"
    if args.proof and args.mutant in PROOF_PARENT:
        parent, instance, flagged = PROOF_PARENT[args.mutant]
        parent_path = out / parent
        parent_text = parent_path.read_text()
        if parent_text.count(instance) != 1:
            print(f"mutate: '{instance}' not found once in {parent}", file=sys.stderr)
            return 1
        parent_path.write_text(parent_text.replace(instance, flagged))
        where = f"instance {instance.split()[1]} of {parent}"
    elif args.proof:
        where = "the module alone"
    print(f"mutate: {args.mutant} in {out / name}, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
