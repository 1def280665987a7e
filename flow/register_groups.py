#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

# REGISTER GROUPS
# Each rule matches the RTL name of a register bit (instance name without the
# synthesis suffix) and names its group and the RTL condition that loads it.
# None means that the bit is written every cycle. In an enable, {vector} is the
# register name without its bit index, and {entry} is the bit index divided by
# width, for packed arrays that synthesis writes as one vector.
Rule = collections.namedtuple("Rule", "group pattern enable reset width unit", defaults=(0, None))

SLICE = r"u_merge/gen_slice\[(?P<slice>\d+)\]\.u_slice/"
BANK = r"u_merge/u_bank(?P<bank>\d)/"
FIFO = r"(?P<fifo>(u_flush/)?u_fifo_[a-z]+)/"
BIT = r"(\[(?P<bit>\d+)\])?"

RULES = [
    # u_merge
    Rule("tracker entries", SLICE + r"(data|mask|word|queue)\[(?P<index>\d+)\]\[\d+\]", "load {slice}.{index}", False),
    Rule("tracker entries", SLICE + r"(full|queue_hit)\[(?P<index>\d+)\]", "load {slice}.{index}", False),
    Rule("tracker pointers", SLICE + r"valid\[\d+\]", None, True),
    Rule("tracker pointers", SLICE + r"(?P<pointer>head|tail)\[[01]\]", "{pointer} west {slice}", True),
    Rule("tracker pointers", SLICE + r"(?P<pointer>head|tail)\[[23]\]", "{pointer} east {slice}", True),
    Rule("tracker pointers", SLICE + r"order_head\[\d+\]", "issue {slice}", True),
    Rule("tracker pointers", SLICE + r"order_tail\[\d+\]", "alloc {slice}", True),
    Rule("tracker pointers", SLICE + r"order_east\[(?P<bit>\d+)\]", "order {slice}.{bit}", False),
    Rule("bank issue registers", BANK + r"(word_q|data_q|mask_q|id_q|last_q)" + BIT, "issue_any {bank}", False),
    Rule("bank read registers", BANK + r"(read_data|read_strobe|read_id|read_last)" + BIT, "pending_any {bank}", False),
    Rule("bank read registers", BANK + r"(pending_id|pending_last)" + BIT, "read_q {bank}", False),
    Rule("control and status", BANK + r"(read|full|partial|zero|clear|merge|west|east|flush)_q", None, True),
    Rule("control and status", BANK + r"(pending|read)_(west|east|flush)", None, True),
    Rule("doorbell slots", r"u_merge/doorbell_(queue|tail)\[(?P<index>\d+)\]\[\d+\]", "doorbell_take {index}", False),
    Rule("read slots", r"u_merge/west_slot_(line|last)" + BIT, "west_read_take", False),
    Rule("read slots", r"u_merge/east_slot_(line|id|last|error)" + BIT, "east_read_take", False),
    Rule("read slots", r"u_merge/(west|east)_slot_valid", "{vector}", True),
    Rule("read slots", r"u_merge/(west|east)_slot_(wait|clear)" + BIT, None, False),
    Rule("control and status", r"u_merge/doorbell_(wait|clear)\[\d+\](\[\d+\])?", None, False),
    Rule("control and status", r"u_merge/doorbell_valid\[(?P<bit>\d+)\]", "{vector}[{bit}]", True),
    Rule("control and status", r"u_merge/doorbell_(head|next)" + BIT, "{vector}", True),
    Rule("control and status", r"u_merge/error_(id|last)\[\d+\](\[\d+\])?", None, False),
    Rule("control and status", r"u_merge/(error_issue|error_pending|error_out|east_in_flight|east_landed|east_credit"
         r"|east_b_valid|b_sent|write_accepted_valid)" + BIT, None, True),
    Rule("control and status", r"u_merge/(east_b_id|write_accepted_lines|issued_before)" + BIT, None, False),

    # u_cpl
    Rule("completion lines", r"u_cpl/lines\[(?P<bit>\d+)\]", "line write {entry}", False, 256),
    Rule("commands", r"u_cpl/commands\[(?P<bit>\d+)\]", "command push {entry}", False, 97),
    Rule("commands", r"u_cpl/commands_tag_high\[(?P<bit>\d+)\]", "command push {entry}", False, 2),
    Rule("completion output register", r"u_cpl/tl_cpl_(data|hdr)" + BIT, "beat_load", False),
    Rule("completion output register", r"u_cpl/tl_cpl_(sop|eop)", "beat_load", True),
    Rule("completion output register", r"u_cpl/tl_cpl_valid", "out_free", True),
    Rule("pointers and control", r"u_cpl/(command_write|command_read|line_write|line_read)" + BIT, "{vector}", True),
    Rule("pointers and control", r"u_cpl/beats_sent" + BIT, "beat_load", True),
    Rule("pointers and control", r"u_cpl/(cpl_free_lines|cpl_done)" + BIT, None, True),

    # u_ingress
    Rule("request input and skid registers", r"u_ingress/head(_tag_high|_free_mark)?" + BIT, "head_free", False),
    Rule("request input and skid registers", r"u_ingress/skid(_tag_high|_free_mark)?" + BIT, "skid load", False),
    Rule("request input and skid registers", r"u_ingress/head_valid", "head_free", True),
    Rule("request input and skid registers", r"u_ingress/(skid_valid|tl_rq_ready)", None, True),
    Rule("non-posted entries", r"u_ingress/np_entries\[(?P<bit>\d+)\]", "np_take {entry}", False, 111),
    Rule("non-posted entries", r"u_ingress/np_tag_high\[(?P<bit>\d+)\]", "np_take {entry}", False, 2),
    Rule("queue bounds", r"u_ingress/queue_end\[\d+\]", None, False),
    Rule("parse stage registers", r"u_ingress/next_(line|left|last_be)" + BIT, "parse_go", False),
    Rule("parse stage registers", r"u_ingress/mode" + BIT, "parse_go", True),
    Rule("parse stage registers", r"u_ingress/west_(data|kind|line|mask|queue|queue_hit|last)" + BIT, "out_free", False),
    Rule("parse stage registers", r"u_ingress/west_valid", "out_free", True),
    Rule("parse stage registers", r"u_ingress/cpl_cmd_(kind|requester|tag|tag_high|tc|attr|length|byte_count|lower_addr"
         r"|lines|reg_data)" + BIT, "command_load", False),
    Rule("parse stage registers", r"u_ingress/cpl_cmd_valid", "{vector}", True),
    Rule("parse stage registers", r"u_ingress/reg_(addr|wdata|be)" + BIT, "start_register", False),
    Rule("parse stage registers", r"u_ingress/reg_(rd|wr)", None, True),
    Rule("parse stage registers", r"u_ingress/read_(line|left)" + BIT, "read step", False),
    Rule("parse stage registers", r"u_ingress/read_active", "{vector}", True),
    Rule("parse stage registers", r"u_ingress/read_owed", "out_free", True),
    Rule("pointers and control", r"u_ingress/(np_write|np_dispatch)" + BIT, "{vector}", True),
    Rule("pointers and control", r"u_ingress/(np_free|state|drop_event|ur_event)" + BIT, None, True),

    # u_regs
    Rule("configuration registers", r"u_regs/(completer_id|flush_base_low|flush_base_high)" + BIT, "{vector}", True),
    Rule("configuration registers", r"u_regs/start_table\[(?P<bit>\d+)\]", "start write {entry}", True, 10),
    Rule("configuration registers", r"u_regs/lines_table\[(?P<bit>\d+)\]", "lines write {entry}", True, 11),
    Rule("error counters", r"u_regs/err_(ur|drop)" + BIT, "{vector}", True),
    Rule("register read data", r"u_regs/reg_rdata" + BIT, "reg_rd", False),

    # u_axi_sub
    Rule("read data output register", r"u_axi_sub/r_data" + BIT, "return take", False),
    Rule("read data output register", r"u_axi_sub/(r_beat_id|r_last|r_code)" + BIT, "return take", True),
    Rule("read data output register", r"u_axi_sub/r_full", "return_ready", True),
    Rule("response and doorbell registers", r"u_axi_sub/(b_id|b_code)" + BIT, "response take", True),
    Rule("response and doorbell registers", r"u_axi_sub/b_full", "response_ready", True),
    Rule("response and doorbell registers", r"u_axi_sub/db_queue_held" + BIT, "doorbell take", True),
    Rule("response and doorbell registers", r"u_axi_sub/db_tail_held" + BIT, "doorbell take", False),
    Rule("response and doorbell registers", r"u_axi_sub/db_full", "doorbell_ready", True),
    Rule("request registers", r"u_axi_sub/(?P<side>aw|ar)_waiting_(id|line|length|error)" + BIT, "{side}_take", False),
    Rule("request registers", r"u_axi_sub/(aw|ar)_waiting", "{vector}", True),
    Rule("request registers", r"u_axi_sub/(?P<side>w|r)_(id|length|error)" + BIT, "{side} load", False),
    Rule("request registers", r"u_axi_sub/(?P<side>w|r)_(line|count)" + BIT, "{side} step", False),
    Rule("request registers", r"u_axi_sub/(w_active|r_active|writes_open)" + BIT, "{vector}", True),

    # u_flush
    Rule("flush skid beats", r"u_flush/skid_data\[(?P<index>\d+)\]\[\d+\]", "skid push {index}", False),
    Rule("write manager output registers", r"u_flush/axm_awaddr" + BIT, "address_take", False),
    Rule("write manager output registers", r"u_flush/axm_(wdata|wstrb)" + BIT, "beat_take", False),
    Rule("write manager output registers", r"u_flush/axm_wlast", "beat_take", True),
    Rule("write manager output registers", r"u_flush/axm_(awvalid|wvalid)", "{vector}", True),
    Rule("write manager output registers", r"u_flush/pf_flush_(done|err)", None, True),
    Rule("dirty and pending groups", r"u_flush/dirty\[(?P<bit>\d+)\]", "{vector}[{bit}]", True),
    Rule("dirty and pending groups", r"u_flush/pending\[\d+\]", "sweep step", False),
    Rule("pointers and control", r"u_flush/(group|line)" + BIT, "sweep step", False),
    Rule("pointers and control", r"u_flush/queue_group\[(?P<index>\d+)\]\[\d+\]", "burst_start {index}", False),
    Rule("pointers and control", r"u_flush/clear_group" + BIT, "clear_start", False),
    Rule("pointers and control", r"u_flush/clear_index\[(?P<index>\d+)\]\[\d+\]", "clear {index}", False),
    Rule("pointers and control", r"u_flush/clear_active\[(?P<bit>\d+)\]", "{vector}[{bit}]", True),
    Rule("pointers and control", r"u_flush/(queue_head|queue_tail)" + BIT, "{vector}", False),
    Rule("pointers and control", r"u_flush/(state|init_word|init_done|idle_count|finish_count|write_block|tracker_block"
         r"|flush_error|flush_done|skid_head|skid_tail|beat_count|done_hold|release_toggle)" + BIT, "{vector}", True),
    Rule("pointers and control", r"u_flush/(queue_count|flush_bank_op|flush_bank_word|request_fabric)" + BIT, None, False),
    Rule("pointers and control", r"u_flush/(flush_bank_valid|in_flight|skid_count|release_previous)" + BIT, None, True),

    # CROSSING FIFOS
    Rule("FIFO storage ({fifo})", FIFO + r"storage\[(?P<index>\d+)\](\[\d+\])?", "push {index}", False),
    Rule("FIFO pointers", FIFO + r"(wr|rd)_(pointer|gray|used|filled)" + BIT, None, True, unit="all"),
    Rule("synchronizers", FIFO + r"u_(wr|rd)_(request|ack)", None, True, unit="all"),
    Rule("synchronizers", FIFO + r"u_sync_\w+/stage[12]" + BIT, None, False, unit="all"),

    # SYNCHRONIZERS
    Rule("synchronizers", r"(u_flush/)?u_sync_\w+/stage[12]" + BIT, None, True, unit="all"),
    Rule("synchronizers", r"u_reset_\w+/u_stage[12]", None, True, unit="all"),
    Rule("synchronizers", r"u_(clock|fclk)_mux/u_\w+_stage[12]", None, True, unit="all"),

    # TOP
    Rule("control and status", r"(west|east)_reads_held", None, True),
    Rule("scan lockup latch", r"scan_lockup_latch", None, False),
    Rule("control and status", r"prefer_write", "{vector}", True),
    Rule("control and status", r"response_error", "east write last", False),
]

COMPILED = [(rule, re.compile(rule.pattern)) for rule in RULES]

UNIT_ORDER = ["u_merge", "u_cpl", "u_ingress", "u_flush", "u_axi_sub", "u_regs", "u_fifo_ew", "u_fifo_r",
              "u_fifo_er", "u_fifo_db", "u_fifo_b", "top", "all"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^ +(\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    cells = {}
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        cells[name.strip().lstrip("\\")] = (master, {pin: net.strip() for pin, net in connection.findall(body)})
    return cells


def read_areas(paths):
    areas = {}
    cell = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)')
    area = re.compile(r"area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in cell.finditer(text):
            found = area.search(text, match.end())
            if found:
                areas.setdefault(match.group(1), float(found.group(1)))
    return areas


def is_buffer(master):
    return master.startswith(("INV", "BUF"))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def rtl_name(instance):
    return instance.split("$")[0]


def classify(name):
    for rule, pattern in COMPILED:
        match = pattern.fullmatch(name)
        if not match:
            continue
        fields = {key: value for key, value in match.groupdict().items() if value is not None}
        fields["vector"] = re.sub(r"\[\d+\]$", "", name)
        if rule.width:
            fields["entry"] = int(fields["bit"]) // rule.width
        group = rule.group.format(**fields)
        enable = rule.enable.format(**fields) if rule.enable else None
        return group, enable, rule.reset, rule.unit
    return None


# HOLD MULTIPLEXERS
# The hold path is found from D backwards, through inverters and buffers, to a
# cell that reads the register's own QN or its inverse. Synthesis sometimes
# splits the multiplexer into an AO21 with a NOR2 of QN in front, so a second
# logic level is searched too.
def hold_cells(name, cells, driver, loads):
    pins = cells[name][1]
    own = {pins.get("QN")}
    reached = list(own)
    for _ in range(3):
        reached = [cells[load][1]["Y"] for net in reached for load, pin in loads.get(net, [])
                   if is_buffer(cells[load][0])]
        own.update(reached)

    def reads_own(cell):
        return any(net in own for pin, net in cells[cell][1].items() if pin not in OUTPUT_PINS)

    def through_buffers(net, path):
        for _ in range(3):
            source = driver.get(net)
            if source is None or not is_buffer(cells[source][0]):
                return source
            path.append(source)
            net = cells[source][1]["A"]
        return None

    path = []
    head = through_buffers(pins.get("D"), path)
    if head is None or is_register(cells[head][0]) or cells[head][0].startswith("ICG"):
        return []
    if reads_own(head):
        return path + [head]
    found = []
    for pin, net in cells[head][1].items():
        if pin in OUTPUT_PINS:
            continue
        inner = []
        source = through_buffers(net, inner)
        if source and not is_register(cells[source][0]) and not cells[source][0].startswith("ICG") \
                and reads_own(source):
            found += inner + [source]
    if not found:
        return []
    return path + [head] + found


def inverter_of_output(name, cells, loads, chosen):
    output = cells[name][1].get("QN")
    extra = []
    for load, pin in loads.get(output, []):
        if not cells[load][0].startswith("INV"):
            continue
        users = {user for user, _ in loads.get(cells[load][1]["Y"], [])}
        if users and users <= chosen:
            extra.append(load)
    return extra


def clock_gate(name, cells, driver):
    net = cells[name][1].get("CLK")
    for _ in range(8):
        source = driver.get(net)
        if source is None:
            return None
        master, pins = cells[source]
        if master.startswith("ICG"):
            return source
        if not is_buffer(master):
            return None
        net = pins["A"]
    return None


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "instance":
            power[fields[0]] = float(fields[5]) * 1000.0
    return power


def read_record(path):
    gates = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] != "kept":
            continue
        detail = fields[-1]
        gates[fields[2]] = detail.split()[-1] if detail.startswith("behind the clock gate") else None
    return gates


# TABLE
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def per_enable(sizes):
    values = sorted(set(sizes))
    if not values:
        return "-"
    if len(values) <= 2:
        return " / ".join(str(value) for value in values)
    return f"{values[0]} to {values[-1]}"


def main():
    parser = argparse.ArgumentParser(description="Registers of a synthesized netlist by group and enable.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files for cell areas (default: the kit's SS libraries under FLOW_HOME)")
    parser.add_argument("--power",
                        help="power of each instance (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("--register-record",
                        help="register record of the synthesis run, whose clock gates must match the netlist")
    arguments = parser.parse_args()

    liberty = arguments.liberty
    if not liberty and "FLOW_HOME" in os.environ:
        liberty = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"],
                                                "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    if not liberty:
        sys.exit("no Liberty files: give --liberty or set FLOW_HOME")
    areas = read_areas(liberty)
    cells = read_netlist(arguments.netlist)
    registers = [name for name, (master, _) in cells.items() if is_register(master)]
    if not registers:
        sys.exit(f"no registers in {arguments.netlist}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # GROUPS
    groups = collections.OrderedDict()
    unmatched = []
    mux_owner = {}
    gate_of = {}
    without_mux = 0
    for name in registers:
        found = classify(rtl_name(name))
        if found is None:
            unmatched.append(name)
            continue
        group, enable, reset, unit = found
        unit = unit or (name.split("/")[0] if "/" in name else "top")
        entry = groups.setdefault((unit, group), {
            "bits": 0, "enabled": 0, "enables": collections.Counter(), "reset": set(),
            "gated": 0, "gates": set(), "muxes": 0, "mux_cells": set(), "registers": []})
        entry["bits"] += 1
        entry["reset"].add(reset)
        entry["registers"].append(name)
        gate = clock_gate(name, cells, driver)
        gate_of[name] = gate
        if gate:
            entry["gated"] += 1
            entry["gates"].add(gate)
        if enable is None:
            continue
        entry["enabled"] += 1
        entry["enables"][enable] += 1
        chosen = hold_cells(name, cells, driver, loads)
        if not chosen:
            if not gate:
                without_mux += 1
            continue
        chosen += inverter_of_output(name, cells, loads, set(chosen))
        entry["muxes"] += 1
        for cell in chosen:
            if cell not in mux_owner:
                mux_owner[cell] = (unit, group)
                entry["mux_cells"].add(cell)

    if unmatched:
        sys.exit(f"{len(unmatched)} registers match no group, such as {', '.join(unmatched[:5])}")
    missing = sorted({cells[cell][0] for cell in mux_owner if cells[cell][0] not in areas})
    if missing:
        sys.exit(f"no area in the Liberty files for {', '.join(missing)}")

    # CLOCK GATES AGAINST THE RECORD
    # The record lists inferred registers only, so instantiated cells are left out.
    disagreements = []
    if arguments.register_record:
        record = read_record(arguments.register_record)
        for name in registers:
            if "$" not in name:
                continue
            if name not in record:
                disagreements.append(f"{name} is not in the record")
            elif (record[name] is None) != (gate_of[name] is None) or (
                    record[name] and record[name] != gate_of[name]):
                disagreements.append(f"{name}: record {record[name]}, netlist {gate_of[name]}")
        if disagreements:
            sys.exit(f"{len(disagreements)} registers differ from the record, such as {disagreements[0]}")

    # POWER
    power = read_power(arguments.power) if arguments.power else None
    if power is not None:
        absent = [cell for entry in groups.values() for cell in entry["registers"] + sorted(entry["mux_cells"])
                  if cell not in power]
        if absent:
            sys.exit(f"{len(absent)} cells have no power, such as {', '.join(absent[:5])}")

    # REPORT
    def order(key):
        unit, group = key
        rank = UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER) - 1
        return rank, -groups[key]["bits"]

    rows = []
    totals = collections.Counter()
    for key in sorted(groups, key=order):
        entry = groups[key]
        area = sum(areas[cells[cell][0]] for cell in entry["mux_cells"])
        resets = entry["reset"]
        reset = "yes" if resets == {True} else "no" if resets == {False} else "some"
        row = [key[0], key[1], entry["bits"], entry["enabled"], len(entry["enables"]),
               per_enable(entry["enables"].values()), reset, entry["gated"], len(entry["gates"]),
               entry["muxes"], f"{area:.1f}"]
        totals.update(bits=entry["bits"], enabled=entry["enabled"], enables=len(entry["enables"]),
                      gated=entry["gated"], gates=len(entry["gates"]), muxes=entry["muxes"])
        totals["area"] += area
        if power is not None:
            register_power = sum(power[cell] for cell in entry["registers"])
            mux_power = sum(power[cell] for cell in entry["mux_cells"])
            row += [f"{register_power:.3f}", f"{mux_power:.3f}"]
            totals.update(register_power=register_power, mux_power=mux_power)
        rows.append(row)
    row = ["total", "", totals["bits"], totals["enabled"], totals["enables"], "", "", totals["gated"],
           totals["gates"], totals["muxes"], f"{totals['area']:.1f}"]
    header = ["unit", "group", "bits", "enabled", "enables", "bits per enable", "reset", "gated", "gates",
              "hold muxes", "mux area um2"]
    if power is not None:
        row += [f"{totals['register_power']:.3f}", f"{totals['mux_power']:.3f}"]
        header += ["register mW", "mux mW"]
    rows.append(row)
    sources = arguments.netlist + (f" and {arguments.power}" if arguments.power else "")
    print(f".. generated by flow/register_groups.py from {sources}")
    print()
    print(table(header, rows))
    print()
    print(f".. {len(registers)} registers, {without_mux} enabled and ungated without a hold multiplexer found")


if __name__ == "__main__":
    main()
