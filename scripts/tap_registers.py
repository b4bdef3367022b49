#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ChainError, read_netlist  # noqa: E402

MACRO = re.compile(r"RM_IHPSG13_1P_\w+")


class TapError(Exception):
    pass


# RTL
def rtl_codes(path):
    # Instruction names, codes and the IDCODE value as the TAP's RTL gives them.
    text = open(path).read()
    constants = {}
    for name, width, base, value in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s+(\w+)\s*=\s*(\d+)'([bh])([0-9a-fA-F_]+)\s*;", text):
        constants[name] = int(value.replace("_", ""), 2 if base == "b" else 16)
    names = {value: name[3:] for name, value in constants.items() if name.startswith("IR_") and name != "IR_CAPTURE"}
    if "IDCODE" not in constants or "IR_CAPTURE" not in constants or not names:
        raise TapError(f"{path}: no IR_* codes, IR_CAPTURE or IDCODE found")
    return names, constants["IR_CAPTURE"], constants["IDCODE"]


# MACROS
def macro_list(part_path, top_path):
    # Every SRAM of both netlists, with the fault selection that the
    # simulation models take (+sram_fault=a,b picks the path with a and b).
    part = read_netlist(part_path)["adige_part"]
    top = read_netlist(top_path)["adige_top"]
    macros = []
    for instance, (master, _) in top.instances.items():
        if master == "adige_part":
            for inner, (inner_master, _) in sorted(part.instances.items()):
                if MACRO.match(inner_master):
                    macros.append((f"{instance}/{inner}", f"{instance},{re.sub(r'[./]u_macro$', '', inner)}"))
        elif MACRO.match(master):
            macros.append((instance, re.sub(r"[./]u_macro$", "", instance)))
    return sorted(macros)


# PROBES
def run(sim, plusargs, log):
    result = subprocess.run([sim] + plusargs, capture_output=True, text=True, timeout=600)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not re.search(r"^NETLIST PASS", result.stdout, re.M):
        raise TapError(f"{' '.join(plusargs)} did not pass, see {log}")
    return result.stdout


def probe_tap(sim, log_dir):
    text = run(sim, ["+test=tap_probe"], os.path.join(log_dir, "tap_probe.log"))
    reset = re.search(r"^PROBE reset length=(\d+) capture=([0-9a-f]+)", text, re.M)
    ir = re.search(r"^PROBE ir length=(\d+) capture=([0-9a-f]+)", text, re.M)
    registers = {}
    for code, length, capture, after in re.findall(
            r"^PROBE dr code=(\d+) length=(\d+) capture=([0-9a-f]+) after_ones=([0-9a-f]+)", text, re.M):
        registers[int(code)] = (int(length), int(capture, 16), int(after, 16))
    if not reset or not ir or len(registers) != 1 << int(ir.group(1)):
        raise TapError("the TAP probe gave no complete report")
    return (int(reset.group(1)), int(reset.group(2), 16)), (int(ir.group(1)), int(ir.group(2), 16)), registers


def probe_bist(sim, log_dir, ir_length, select, status, status_length, macros):
    common = ["+test=bist_probe", f"+ir_length={ir_length}", f"+ir_bist_sel={select}",
              f"+ir_bist_status={status}", f"+status_length={status_length}"]
    results = {}
    for name, fault in [("clean", None)] + macros:
        plusargs = common + ([f"+sram_fault={fault}"] if fault else [])
        text = run(sim, plusargs, os.path.join(log_dir, f"bist_probe_{name.replace('/', '_')}.log"))
        found = re.search(r"^PROBE bist status=([0-9a-f]+) cycles=(\d+) previous=(\d+)", text, re.M)
        if not found:
            raise TapError(f"BIST probe {name} gave no status")
        results[name] = (int(found.group(1), 16), int(found.group(2)), int(found.group(3)))
    return results


# SEQUENCES
def bits(value, length):
    return "".join(str((value >> i) & 1) for i in range(length))


def ir_sequence(code, length, capture):
    return {"tms": "1100" + "0" * (length - 1) + "1" + "10",
            "tdi": "0000" + bits(code, length) + "00",
            "tdo": "xxxx" + bits(capture, length) + "xx"}


def dr_sequence(length, data, expected):
    return {"tms": "100" + "0" * (length - 1) + "1" + "10",
            "tdi": "000" + data + "00",
            "tdo": "xxx" + expected + "xx"}


def join(*parts):
    return {key: "".join(part[key] for part in parts) for key in ("tms", "tdi", "tdo")}


def build(arguments):
    names, rtl_capture, rtl_idcode = rtl_codes(arguments.rtl)
    macros = macro_list(arguments.part, arguments.top)
    os.makedirs(arguments.log_dir, exist_ok=True)
    (reset_length, reset_capture), (ir_length, ir_capture), registers = probe_tap(arguments.sim, arguments.log_dir)

    problems = []
    if ir_capture != rtl_capture:
        problems.append(f"Capture-IR gives {bits(ir_capture, ir_length)[::-1]}, the RTL {rtl_capture:b}")
    codes = {name: code for code, name in names.items()}
    for name in ("IDCODE", "SCAN_SEL", "BIST_SEL", "BIST_STATUS"):
        if name not in codes:
            problems.append(f"the RTL has no instruction {name}")
    if problems:
        raise TapError("; ".join(problems))
    idcode_length, idcode, _ = registers[codes["IDCODE"]]
    if idcode != rtl_idcode or (reset_length, reset_capture) != (idcode_length, idcode):
        raise TapError(f"IDCODE reads {idcode:08x} ({reset_capture:08x} after reset), the RTL gives {rtl_idcode:08x}")

    bypass = (1 << ir_length) - 1
    instructions = []
    others = []
    for code in range(1 << ir_length):
        length, capture, after = registers[code]
        name = names.get(code, "BYPASS" if code == bypass else None)
        behaves_as_bypass = (length, capture, after) == (1, 0, 0)
        if name is None:
            if not behaves_as_bypass:
                raise TapError(f"code {bits(code, ir_length)[::-1]} has no name and a register of {length} bits")
            others.append(code)
            continue
        if name == "BYPASS" and not behaves_as_bypass:
            raise TapError(f"BYPASS reads {length} bits")
        instructions.append({"name": name, "code": bits(code, ir_length)[::-1], "register": name, "length": length})
    if others:
        instructions.append({"name": "other codes", "code": ", ".join(bits(code, ir_length)[::-1] for code in others),
                             "register": "BYPASS", "length": 1})

    status_length = registers[codes["BIST_STATUS"]][0]
    results = probe_bist(arguments.sim, arguments.log_dir, ir_length, codes["BIST_SEL"], codes["BIST_STATUS"],
                         status_length, macros)
    clean = results["clean"][0]
    if clean != 1:
        raise TapError(f"BIST without a fault ends with BIST_STATUS {clean:x}, expected done alone")
    macro_bits = []
    for name, fault in macros:
        status = results[name][0]
        fail_bits = [bit for bit in range(1, status_length) if (status >> bit) & 1]
        if not status & 1 or len(fail_bits) != 1:
            raise TapError(f"a fault in {name} gives BIST_STATUS {status:x}, not done and one fail bit")
        macro_bits.append({"macro": name, "fault": fault, "status_bit": fail_bits[0]})
    macro_bits.sort(key=lambda entry: entry["status_bit"])
    if sorted(entry["status_bit"] for entry in macro_bits) != list(range(1, status_length)):
        raise TapError("the fail bits do not cover BIST_STATUS once each")
    done_seen = max(result[1] for result in results.values())
    done_not_seen = min(result[2] for result in results.values())

    def code_of(name):
        return codes[name]

    read_status = join(ir_sequence(code_of("BIST_STATUS"), ir_length, ir_capture),
                       dr_sequence(status_length, "0" * status_length, "x" * status_length))
    status_at = 4 + ir_length + 2 + 3
    fields = [{"bits": "0", "field": "done", "meaning": "March C- has finished on every macro"}]
    fields += [{"bits": str(entry["status_bit"]), "field": "fail", "macro": entry["macro"]} for entry in macro_bits]

    return {
        "generated": "by 'make -f tb/netlist/netlist.mk handoff-tap', which runs scripts/tap_registers.py: codes "
                     "and names from rtl/top/adige_tap.sv, everything else measured on PART_NETLIST and TOP_NETLIST "
                     "by the netlist bench (tests tap_probe and bist_probe); do not edit",
        "netlists": {"adige_part": os.path.basename(arguments.part), "adige_top": os.path.basename(arguments.top)},
        "standard": "IEEE 1149.1 TAP controller, no boundary scan register",
        "pins": {
            "tck": "TAP clock, up to 20 MHz (50 ns), asynchronous to clk and reg_clk",
            "tms": "sampled on the rising edge of tck",
            "tdi": "sampled on the rising edge of tck",
            "tdo": "changes on the falling edge of tck, driven low outside Shift-IR and Shift-DR",
            "trst_n": "active low, asynchronous assertion and release; the first rising edge of tck after release samples tms",
        },
        "instruction_register": {
            "length": ir_length,
            "capture": bits(ir_capture, ir_length)[::-1],
            "after_reset": names[codes["IDCODE"]],
            "shift_order": "least significant bit first",
        },
        "instructions": instructions,
        "data_registers": [
            {"name": "IDCODE", "length": idcode_length, "capture": f"0x{idcode:08X}", "update": "none",
             "bits": [{"bits": "31:28", "field": "version", "value": f"0x{idcode >> 28:X}"},
                      {"bits": "27:12", "field": "part_number", "value": f"0x{(idcode >> 12) & 0xFFFF:04X}"},
                      {"bits": "11:1", "field": "manufacturer", "value": f"0x{(idcode >> 1) & 0x7FF:03X}"},
                      {"bits": "0", "field": "fixed", "value": str(idcode & 1)}]},
            {"name": "SCAN_SEL", "length": registers[codes["SCAN_SEL"]][0], "capture": "the current test mode bit",
             "update": "bit 0 becomes the test mode bit",
             "bits": [{"bits": "0", "field": "test_mode",
                       "meaning": "1 holds the block in the scan modes: reset synchronisers bypassed, SRAM accesses blocked"}]},
            {"name": "BIST_SEL", "length": registers[codes["BIST_SEL"]][0], "capture": "the current BIST request",
             "update": "bit 0 becomes the BIST request",
             "bits": [{"bits": "0", "field": "bist_request",
                       "meaning": "a change from 0 to 1 starts March C- on every macro; 0 leaves BIST mode"}]},
            {"name": "BIST_STATUS", "length": status_length,
             "capture": "the result held in the clk domain, through a two-flop synchroniser per bit; done takes one "
                        "more tck stage, so the fail bits are stable when done reads 1",
             "update": "none, shifted-in data is ignored", "bits": fields},
            {"name": "BYPASS", "length": 1, "capture": "0", "update": "none",
             "bits": [{"bits": "0", "field": "bypass", "value": "0"}]},
        ],
        "reset": {
            "trst_n": "every TAP flop resets at once: Test-Logic-Reset, instruction IDCODE, SCAN_SEL 0, BIST_SEL 0; "
                      "a BIST in progress is abandoned, leaving done 0 and the fail bits found so far in BIST_STATUS",
            "test_logic_reset_state": "five tck cycles with tms at 1 also clear SCAN_SEL and BIST_SEL, so a scan or "
                                      "BIST session must not pass through Test-Logic-Reset",
            "rst_n": "does not reset the TAP; it clears BIST_STATUS, ends BIST mode, and BIST runs again only after "
                     "BIST_SEL has been set to 0 and then to 1",
        },
        "sequences": {
            "format": "one character per tck cycle: tms and tdi are applied at the falling edge, tdo is compared at the "
                      "next rising edge (x: not compared); each sequence starts and ends in Run-Test/Idle, except "
                      "reset, which starts anywhere",
            "reset": {"before": "trst_n low for two tck cycles, released at a falling edge of tck",
                      "tms": "111110", "tdi": "000000", "tdo": "xxxxxx"},
            "read_idcode": join(ir_sequence(code_of("IDCODE"), ir_length, ir_capture),
                                dr_sequence(idcode_length, "0" * idcode_length, bits(idcode, idcode_length))),
            "enter_scan": dict(join(ir_sequence(code_of("SCAN_SEL"), ir_length, ir_capture), dr_sequence(1, "1", "0")),
                               then="rst_n and reg_rst_n released before this sequence; then scan_en 1, and every "
                                    "chain shifts one bit per clk cycle as scan_chains.json gives"),
            "start_bist": dict(join(ir_sequence(code_of("BIST_SEL"), ir_length, ir_capture), dr_sequence(1, "1", "0")),
                               then="rst_n released before this sequence; BIST starts on the change of BIST_SEL to 1"),
            "read_status": dict(read_status, status_at=status_at, status_length=status_length,
                                then="BIST_STATUS bit k is tdo at position status_at + k; repeat until done reads 1"),
            "leave_bist": dict(join(ir_sequence(code_of("BIST_SEL"), ir_length, ir_capture), dr_sequence(1, "0", "1")),
                               then="BIST_STATUS keeps the result"),
        },
        "bist": {
            "algorithm": "March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), all-zero and all-one words",
            "clean_status": f"0x{clean:0{(status_length + 3) // 4}X}",
            # The conditions are those of the bench's test bist_probe.
            "done_clk_cycles": {"last_read_without_done": done_not_seen, "first_read_with_done": done_seen,
                                "counted_from": "the end of start_bist to the end of the read, clk at 100 MHz",
                                "conditions": "start_bist played about 80 clk cycles after rst_n is released, inside "
                                              "the surface fill that BIST waits for, and the status read back to "
                                              "back, one read every 120 clk cycles"},
            "macros": macro_bits,
        },
    }


def main():
    parser = argparse.ArgumentParser(description="Write the TAP definition of the final netlists.")
    parser.add_argument("--sim", required=True, help="the netlist bench, built on PART_NETLIST and TOP_NETLIST")
    parser.add_argument("--rtl", required=True, help="the TAP's RTL, for the names of the codes")
    parser.add_argument("--part", required=True, help="netlist of adige_part")
    parser.add_argument("--top", required=True, help="netlist of adige_top")
    parser.add_argument("--log-dir", required=True, help="folder for the probe logs")
    parser.add_argument("--write", nargs="?", const="handoff/tap_registers.json", default="handoff/tap_registers.json",
                        metavar="JSON", help="where to write the definition (default handoff/tap_registers.json)")
    arguments = parser.parse_args()
    try:
        document = build(arguments)
    except (TapError, ChainError, OSError, subprocess.TimeoutExpired, KeyError) as error:
        print(f"tap registers: FAIL, {error}")
        return 1
    with open(arguments.write, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")
    status = document["data_registers"][3]
    print(f"wrote {arguments.write}")
    print(f"tap registers: PASS, {len(document['instructions'])} instruction entries, IDCODE "
          f"{document['data_registers'][0]['capture']}, BIST_STATUS of {status['length']} bits over "
          f"{len(document['bist']['macros'])} macros, done after {document['bist']['done_clk_cycles']['first_read_with_done']} clk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
