"""Hand-made copies of mutant-check survivors, with a miter or an equivalence script for each (runs/bank-mutants-5)."""

import argparse
import json
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The bank's own file list, without the simulation checks and the latch clock gate, which ungate()
# replaces with flop enables
BANK_FILES = [
    pathlib.Path(path).name
    for path in json.loads((ROOT / "designs" / "l2s_bank.json").read_text())["files"]
    if pathlib.Path(path).name not in ("l2s_check_start.sv", "l2s_clock_gate.sv")
]
BANK_MODULES = [
    "l2s_clock_gate",
    "l2s_sram_128x64",
    "l2s_bank_tags",
    "l2s_bank_lookup",
    "l2s_bank_data",
    "l2s_snapshot_queue",
    "l2s_drain_walker",
    "l2s_epoch_counters",
    "l2s_bank",
    "fakeregfile_128x64",
]
REGISTER_FILES = ["l2s_sync.sv", "l2s_core_regs.sv"]
REGISTER_MODULES = ["l2s_sync", "l2s_core_regs"]

GATE = re.compile(
    r"l2s_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.*?)\),\s*"
    r"\.scan_en\s*\((\w+)\),\s*\.gated_clk\s*\((\w+)\)\s*\);",
    re.S,
)


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"expected one '{old}'")
    return text.replace(old, new)


def ungate(text):
    # Solvers take no latch clock gate, and the gate opens on enable or scan_en at the edge.
    for clock, enable, scan, gated in GATE.findall(text):
        text = text.replace(f"@(posedge {gated})", f"@(posedge {clock}) if (({enable}) || {scan})")
    return GATE.sub("", text)


def rename(text, modules):
    for module in modules:
        text = re.sub(r"\b%s\b" % module, module + "_mutant", text)
    return text


def bank_copy(change):
    texts = []
    for name in BANK_FILES + ["../tb/models/fakeregfile_128x64.sv"]:
        text = ungate((ROOT / "rtl" / name).read_text())

        # Both copies start with the same memory, as in simulation
        text = text.replace("logic [63:0] memory [128];", "logic [63:0] memory [128] = '{default: '0};")
        texts.append(change(name, text) if change else text)
    return "\n".join(texts)


def walker_pending(name, text):
    if name != "l2s_drain_walker.sv":
        return text
    return replace_once(
        text,
        "pending[s] <= dirty[s] && closed_now[tag[s]] && !claim_select[s];",
        "pending[s] <= dirty[s] && closed_now[tag[s]] && !((s == 5) ? 1'b0 : claim_select[s]);",
    )


def split_hold(name, text):
    # The mutant check drew the copy of the function inlined for outcome_split alone
    if name != "l2s_bank_lookup.sv":
        return text
    text = replace_once(
        text,
        "function automatic logic [2:0] reservation(input logic [4:0] count);",
        "function automatic logic [2:0] reservation(input logic [4:0] count, input logic stuck);",
    )
    text = replace_once(
        text,
        "next_hold = reserve_next && (hold || count + 5'd1 <= 5'(DEPTH));",
        "next_hold = reserve_next && (hold || (stuck ? (count + 5'd1) | 5'b00010 : count + 5'd1) <= 5'(DEPTH));",
    )
    text = replace_once(text, "reservation(base);", "reservation(base, 1'b0);")
    return replace_once(text, "reservation(base + 5'd1);", "reservation(base + 5'd1, 1'b1);")


def reads_gate(text):
    return replace_once(
        text,
        ".enable    (increment[c] != 4'd0 || !rst_n),",
        ".enable    ((c == 0) || increment[c] != 4'd0 || !rst_n),",
    )


BANK_MUTANTS = {"0": walker_pending, "23": split_hold}

SBY = """[options]
mode bmc
depth {depth}

[engines]
abc bmc3

[script]
read_slang --top mutant_miter -D SYNTHESIS {defines} --single-unit --ignore-timing --unroll-limit 100000 real.sv mutant.sv mutant_miter.sv
prep -top mutant_miter
setundef -zero -init

[files]
real.sv
mutant.sv
{miter}
"""

EQUIV = """read_slang --single-unit --ignore-timing -D SYNTHESIS --top l2s_core_regs real.sv
read_slang --single-unit --ignore-timing -D SYNTHESIS --top l2s_core_regs_mutant mutant.sv
setattr -mod -unset top
proc
async2sync
opt_clean
equiv_make l2s_core_regs l2s_core_regs_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=["0", "23", "96"])
    parser.add_argument("--out", default=None)
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--define", action="append", default=[],
                        help="RELEASES, NO_COMPLETION, SKIP_HOLDS, FEW_SECTORS or DATA_OUTPUTS")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build" / "miter" / f"mutant_{args.mutant}")
    out.mkdir(parents=True, exist_ok=True)

    if args.mutant == "96":
        real = ungate("".join((ROOT / "rtl" / name).read_text() for name in REGISTER_FILES))
        mutant = ungate(reads_gate("".join((ROOT / "rtl" / name).read_text() for name in REGISTER_FILES)))
        (out / "real.sv").write_text(real)
        (out / "mutant.sv").write_text(rename(mutant, REGISTER_MODULES))
        (out / "equiv.ys").write_text(EQUIV)
        print(f"cd {out} && yosys -l equiv.log equiv.ys")
        return

    (out / "real.sv").write_text(bank_copy(None))
    (out / "mutant.sv").write_text(rename(bank_copy(BANK_MUTANTS[args.mutant]), BANK_MODULES))
    defines = " ".join(f"-D {name}" for name in args.define)
    (out / "miter.sby").write_text(SBY.format(depth=args.depth, defines=defines,
                                              miter=ROOT / "scripts" / "mutant_miter.sv"))
    print(f"cd {out} && sby -f miter.sby")


if __name__ == "__main__":
    main()
