#!/usr/bin/env python3
# ============================================================================
# mutate.py : original and mutated RTL copies for the proofs
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def read(path):
    return (ROOT / path).read_text()


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit("mutate.py: %s: '%s' found %d times, not once" % (where, old.strip(), count))
    return text.replace(old, new)


def write(out, job, variant, name, text):
    folder = out / job / variant
    folder.mkdir(parents=True, exist_ok=True)
    (folder / name).write_text(text)


def declared_type(text, where, name):
    pattern = r"^\s*(?:input\s+|output\s+)?logic\s*(.*?)\s*\b%s\s*[,;]\s*$" % name
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        sys.exit("mutate.py: %s: declaration of %s found %d times" % (where, name, len(found)))
    return ("logic " + found[0]).strip()


# A cut takes instances from a module as written, with that module's own
# declarations for the signals between them.
def cut(path, name, instances, inputs, outputs, wires, parameters=()):
    source = read(path)
    blocks = []
    for instance in instances:
        match = re.search(r"^  kbd_\w+ %s \(.*?^  \);\n" % instance, source, re.S | re.M)
        if not match:
            sys.exit("mutate.py: %s: instance %s not found" % (path, instance))
        blocks.append(match.group(0).rstrip("\n"))

    ports = ["  input  %s %s" % (declared_type(source, path, signal), signal) for signal in inputs]
    ports += ["  output %s %s" % (declared_type(source, path, signal), signal) for signal in outputs]
    declarations = ["  %s %s;" % (declared_type(source, path, signal), signal) for signal in wires]

    lines = ["module " + name, "  import kbd_pkg::*;"]
    if parameters:
        found = []
        for parameter in parameters:
            match = re.search(r"^  localparam int (%s = .*);$" % parameter, source, re.M)
            if not match:
                sys.exit("mutate.py: %s: localparam %s not found" % (path, parameter))
            found.append("  localparam int " + match.group(1))
        lines += ["#(", ",\n".join(found), ")"]
    lines += ["(", ",\n".join(ports), ");", ""] + declarations + [""]
    lines += ["\n\n".join(blocks), "", "endmodule", ""]
    return "\n".join(lines)


# ============================================================================
# Survivor 1: rho_first on the load of rho_i in u_step_0
# ============================================================================

# The copies take the parameters of u_step_0 as their defaults, evaluated
# from the instance and the schedule arrays of kbd_qr.
def step_0_text():
    qr = read("rtl/top/kbd_qr.sv")
    arrays = {}
    for name, values in re.findall(r"localparam int (\w+) \[\d+\]\s*=\s*'\{([^}]*)\};", qr):
        arrays[name] = [int(value) for value in values.split(",")]
    match = re.search(r"kbd_qr_step #\((.*?)\) u_step_0 \(", qr, re.S)
    if not match:
        sys.exit("mutate.py: kbd_qr.sv: instance u_step_0 not found")

    step = read("rtl/top/kbd_qr_step.sv")
    for name, value in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(1)):
        index = re.fullmatch(r"\s*(\w+)\[(\d+)\]\s*", value)
        if index and index.group(1) not in arrays:
            sys.exit("mutate.py: kbd_qr.sv: array %s not found" % index.group(1))
        number = arrays[index.group(1)][int(index.group(2))] if index else int(value)
        pattern = r"(parameter int %s\s*=\s*)\d+" % name
        step, count = re.subn(pattern, r"\g<1>%d" % number, step)
        if count != 1:
            sys.exit("mutate.py: kbd_qr_step.sv: parameter %s found %d times" % (name, count))
    return step


# The read RTL holds the load and the accumulate as two write ports of
# rho_i, the accumulate with priority. The copy spells that out as two
# statements, the accumulate last, and changes only the load's enable.
RHO_LOAD = """            if (rho_first) begin
              rho_i[j] <= 28'(rho_p_i);
              rho_q[j] <= 28'(rho_p_q);
            end else begin
"""

RHO_SPLIT = """            if ((j == %d) ? %s : rho_first) begin
              rho_i[j] <= 28'(rho_p_i);
            end
            if (rho_first) begin
              rho_q[j] <= 28'(rho_p_q);
            end else begin
"""


def qr_step_rho(out):
    job = "qr_step_rho"
    step = step_0_text()
    write(out, job, "gold", "kbd_qr_step.sv", step)
    for column in range(3):
        mutant = replace_once(step, RHO_LOAD, RHO_SPLIT % (column, "1'b1"), job)
        write(out, job, "column%d" % column, "kbd_qr_step.sv", mutant)
    broken = replace_once(step, RHO_LOAD, RHO_SPLIT % (0, "!rho_first"), job)
    write(out, job, "broken", "kbd_qr_step.sv", broken)


# ============================================================================
# Survivor 12: OP_WRITE read as OP_IDLE in the chain enables
# ============================================================================

CHAIN_LOAD = "assign chain_load_next  = rst_n && op != OP_IDLE && op != OP_WRITE && step == 3'd1;"
CHAIN_SHIFT = "assign chain_shift_next = rst_n && op != OP_IDLE && op != OP_WRITE && step >= 3'd2 && step <= 3'd4;"


def chan_store_chain(out):
    job = "chan_store_chain"
    store = read("rtl/engine/kbd_chan_store.sv")
    write(out, job, "gold", "kbd_chan_store.sv", store)
    for variant, line in (("load", CHAIN_LOAD), ("shift", CHAIN_SHIFT)):
        mutant = replace_once(store, line, line.replace("op != OP_WRITE", "op != OP_IDLE"), job)
        write(out, job, variant, "kbd_chan_store.sv", mutant)
    broken = replace_once(store, CHAIN_LOAD, CHAIN_LOAD.replace("op != OP_WRITE", "op == OP_WRITE"), job)
    write(out, job, "broken", "kbd_chan_store.sv", broken)


# ============================================================================
# Survivor 21: enable of the LLR spine's row 1 clock gate
# ============================================================================

ROW_ENABLE = "(|send[2*r +: 2]) | ~rst_row_n[r]"


def spine_llr_row_gate(out):
    job = "spine_llr_row_gate"
    spine = read("rtl/top/kbd_spine_llr.sv")
    old = ".enable    (%s)," % ROW_ENABLE
    write(out, job, "gold", "kbd_spine_llr.sv", spine)
    mutant = replace_once(spine, old, ".enable    ((r == 1) ? 1'b1 : (%s))," % ROW_ENABLE, job)
    write(out, job, "stuck", "kbd_spine_llr.sv", mutant)
    broken = replace_once(spine, old, ".enable    ((r == 1) ? !(%s) : (%s))," % (ROW_ENABLE, ROW_ENABLE), job)
    write(out, job, "broken", "kbd_spine_llr.sv", broken)


# ============================================================================
# Survivor 23: enable of the LLR former's clock gate
# ============================================================================

FORMER_INPUTS = ["clk", "rst_n_reg", "scan_en", "cfg_clip", "take", "res_valid", "res_live",
                 "res_pd", "res_rank", "res_sym", "res_path", "res_subc", "res_symbol",
                 "res_shift", "res_exp", "res_perm", "word_full"]
FORMER_OUTPUTS = ["slot_free", "llr_idle", "llr_busy", "word_push", "word_data"]
FORMER_WIRES = ["llr_clk", "entry_valid", "entry_index", "entry_data"]


def llr_former_gate(out):
    job = "llr_former_gate"
    former = cut("rtl/engine/kbd_engine.sv", "llr_former", ["u_cand_list", "u_llr_gate", "u_llr"],
                 FORMER_INPUTS, FORMER_OUTPUTS, FORMER_WIRES, ["RANK_W"])
    old = ".enable  (llr_busy || !rst_n_reg),"
    write(out, job, "gold", "llr_former.sv", former)
    write(out, job, "stuck", "llr_former.sv", replace_once(former, old, ".enable  (1'b1),", job))
    write(out, job, "broken", "llr_former.sv", replace_once(former, old, ".enable  (!(llr_busy || !rst_n_reg)),", job))


# ============================================================================
# Survivor 10: increment of the overrun counter
# ============================================================================

PATH_INSTANCES = ["u_rst_mid", "u_rst_row_0", "u_rst_row_1", "u_rst_row_2", "u_rst_row_3",
                  "u_rst_hop", "u_status", "u_rx_in", "u_spine_vec", "u_spine_qr"]
PATH_INPUTS = ["clk", "core_rst_n", "scan_en", "cfg_seen", "accept_allow", "rx_valid", "rx_data",
               "order_pop", "llr_sent", "mark_error", "column_error", "partial_error", "set_open",
               "clip", "qr_out_valid", "qr_out_subcarrier", "qr_out_word", "vec_ready", "sts_ready",
               "sts_vec_credit", "sts_rd_idle", "qr_ready", "sts_qr_credit"]
PATH_OUTPUTS = ["status_word_c", "ports_live", "rx_ready", "order_valid", "order_engine",
                "rx_empty", "vec_credits_full", "vec_valid", "vec_data", "row_clip", "engine_ready",
                "read_idle", "qr_out_ready", "qr_valid", "qr_addr", "qr_data", "qr_credits_full",
                "rst_row_n"]
PATH_WIRES = ["ports_live_next", "rst_mid_n", "rst_hop_n", "dispatch_valid", "dispatch_data",
              "vec_credit_return", "vec_overrun", "qr_overrun", "vector_taken", "matrix_sent"]

OVERRUN_COUNT = "overrun_count <= overrun_count + 8'd1;"


def status_overrun(out):
    job = "status_overrun"
    path = cut("rtl/top/kbd_top.sv", "overrun_path", PATH_INSTANCES, PATH_INPUTS, PATH_OUTPUTS, PATH_WIRES)
    status = read("rtl/top/kbd_status.sv")
    write(out, job, "gold", "overrun_path.sv", path)
    write(out, job, "gold", "kbd_status.sv", status)
    write(out, job, "stuck", "kbd_status.sv", replace_once(status, OVERRUN_COUNT, OVERRUN_COUNT.replace("8'd1", "8'd0"), job))
    broken = replace_once(status, "if (overrun && overrun_count", "if (!overrun && overrun_count", job)
    write(out, job, "broken", "kbd_status.sv", broken)


# ============================================================================
# Main
# ============================================================================

JOBS = {
    "qr_step_rho": qr_step_rho,
    "chan_store_chain": chan_store_chain,
    "spine_llr_row_gate": spine_llr_row_gate,
    "llr_former_gate": llr_former_gate,
    "status_overrun": status_overrun,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the original and mutated copies of each proof.")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("jobs", nargs="*", default=list(JOBS))
    args = parser.parse_args()

    for job in args.jobs:
        JOBS[job](args.out)


if __name__ == "__main__":
    main()
