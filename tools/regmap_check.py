#!/usr/bin/env python3
# Host register map check
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Guide registers named by each testbench constant, in address order
GLOBAL_CONSTANTS = {
    "kIdentity": ["ID"],
    "kVersion": ["VERSION_MAJOR", "VERSION_MINOR"],
    "kGeometry": ["IMAGE_WIDTH", "IMAGE_HEIGHT"],
    "kEnable": ["CONTROL"],
    "kStatus": ["STATUS"],
    "kErrors": ["ERROR"],
    "kIrqEnable": ["IRQ_ENABLE"],
    "kIrqStatus": ["IRQ_STATUS"],
    "kResetRequest": ["RESET_REQUEST"],
    "kThreshold": ["DET_THRESHOLD"],
    "kCloseTimer": ["CLOSE_TIMER"],
    "kTableIndex": ["TABLE_INDEX"],
    "kTableRecord": ["TABLE_DATA"],
}
CAMERA_CONSTANTS = {
    "kOverlayEnable": ["OVERLAY_CONTROL"],
    "kOverlayColor": ["COLOR_Y", "COLOR_CB", "COLOR_CR"],
    "kCameraStatus": ["CAMERA_STATUS"],
    "kListCounters": ["LISTS", "GOOD", "PARTIAL", "BAD", "LOST_FRAMES", "DROPPED"],
    "kCloseFrame": ["CLOSE_FRAME"],
    "kCloseStatus": ["CLOSE_STATUS"],
}

# Bit masks of the testbench and the register and bit of the guide that each one names
BIT_CONSTANTS = {
    "kStatusIdle": ("STATUS", "DETECT_IDLE"),
    "kErrorTableRejected": ("ERROR", "TABLE_REJECTED"),
    "kErrorBadCommand": ("ERROR", "BAD_COMMAND"),
    "kIrqPublished0": ("IRQ_STATUS", "LIST0"),
    "kIrqPublished1": ("IRQ_STATUS", "LIST1"),
    "kIrqLost0": ("IRQ_STATUS", "CAM0_CHANGE"),
    "kIrqLost1": ("IRQ_STATUS", "CAM1_CHANGE"),
    "kIrqError": ("IRQ_STATUS", "ERROR"),
    "kIrqIdle": ("IRQ_STATUS", "IDLE"),
}
LAYOUT_CONSTANTS = ("kCommandWrite", "kCommandRead", "kCamera", "kMailbox", "kPrevious",
                    "kHeaderBytes", "kBoxBytes")

ACCESS = ("R", "W", "RW", "RW1C")
READABLE = ("R", "RW", "RW1C")
WRITABLE = ("W", "RW", "RW1C")


class CheckError(Exception):
    pass


failures = []


def say(message):
    print("regmap: " + message)


def fail(message):
    failures.append(message)
    print("regmap: FAIL " + message)


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as reader:
        return reader.read().splitlines()


def number(text):
    return int(text, 0)


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def span(start, count):
    if count == 1:
        return "0x%04X" % start
    return "0x%04X-0x%04X" % (start, start + count - 1)


# Interface guide

def section(lines, title, path):
    # Lines under a title, up to the next title of any level
    heading = re.compile(r"^([=~^-])\1{2,}\s*$")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and heading.match(lines[index + 1]) \
                and len(lines[index + 1].strip()) >= len(title):
            end = index + 2
            while end < len(lines) - 1 and not (lines[end].strip() and heading.match(lines[end + 1])
                                                and len(lines[end + 1].strip()) >= len(lines[end].strip())):
                end += 1
            return lines[index + 2:end]
    raise CheckError("%s has no section %r" % (path, title))


def list_table(lines, where):
    # Rows of the first list-table, each a list of cell texts
    start = next((index for index, line in enumerate(lines) if line.strip() == ".. list-table::"), None)
    if start is None:
        raise CheckError("%s has no list-table" % where)
    rows = []
    cell_indent = None
    for line in lines[start + 1:]:
        if not line.strip():
            continue
        if line.strip().startswith(":") and not rows:
            continue
        row = re.match(r"^(\s*)\* -(?: (.*))?$", line)
        cell = re.match(r"^(\s*)-(?: (.*))?$", line)
        if row:
            rows.append([(row.group(2) or "").strip()])
            cell_indent = len(row.group(1)) + 2
        elif cell and rows and len(cell.group(1)) == cell_indent:
            rows[-1].append((cell.group(2) or "").strip())
        elif rows and len(line) - len(line.lstrip()) > cell_indent:
            rows[-1][-1] += " " + line.strip()
        elif rows and not line.startswith(" "):
            break
        else:
            raise CheckError("%s: cannot read table line %r" % (where, line))
    if len(rows) < 2:
        raise CheckError("%s: the list-table has no rows" % where)
    return rows


def names_of(cell, where):
    names = re.findall(r"``([A-Z0-9_]+)``", cell)
    rest = re.sub(r"``[A-Z0-9_]+``", "", cell).replace(",", "").strip()
    if rest:
        raise CheckError("%s: cannot read name cell %r" % (where, cell))
    return names


def address_range(cell, where):
    match = re.match(r"^0x([0-9A-Fa-f]+)(?:-0x([0-9A-Fa-f]+))?$", cell)
    if not match:
        raise CheckError("%s: cannot read address cell %r" % (where, cell))
    first = int(match.group(1), 16)
    last = int(match.group(2), 16) if match.group(2) else first
    if last < first:
        raise CheckError("%s: address range %r runs backwards" % (where, cell))
    return first, last - first + 1


def register_table(lines, where):
    # Registers of a five-column table: address, names, access, reset, contents
    rows = list_table(lines, where)
    if rows[0][:3] not in (["Address", "Name", "Access"], ["Offset", "Name", "Access"]):
        raise CheckError("%s: unexpected table header %r" % (where, rows[0]))
    registers = []
    for row in rows[1:]:
        if len(row) != 5:
            raise CheckError("%s: row %r has %d cells, not 5" % (where, row[:2], len(row)))
        first, count = address_range(row[0], where)
        names = names_of(row[1], where)
        access = row[2]
        if not names:
            raise CheckError("%s: row at %s has no name" % (where, row[0]))
        if access not in ACCESS:
            raise CheckError("%s: cannot read access %r of %s" % (where, access, names[0]))
        bits = {name: int(bit) for bit, name in re.findall(r"bit (\d+) ``([A-Z0-9_]+)``", row[4])}
        if len(names) == 1:
            registers.append({"name": names[0], "start": first, "bytes": count, "access": access,
                              "bits": bits})
        elif len(names) == count:
            for index, name in enumerate(names):
                registers.append({"name": name, "start": first + index, "bytes": 1, "access": access,
                                  "bits": {}})
        else:
            raise CheckError("%s: %d names over %d bytes at %s" % (where, len(names), count, row[0]))
    return registers


def read_guide(path):
    lines = read_lines(path)
    guide = {}

    # Read the SPI commands
    commands = {}
    for line in section(lines, "SPI protocol", path):
        match = re.match(r"^(0x[0-9A-Fa-f]{2})\s+([A-Z]+)\s+\S", line)
        if match:
            commands[match.group(2)] = number(match.group(1))
    for name in ("WRITE", "READ"):
        if name not in commands:
            raise CheckError("%s: SPI command table has no %s" % (path, name))
    guide["commands"] = commands

    # Read the global registers
    guide["global"] = register_table(section(lines, "Global registers", path), path + " Global registers")

    # Read the camera block bases and registers
    camera_lines = section(lines, "Camera registers", path)
    text = " ".join(line.strip() for line in camera_lines)
    match = re.search(r"Camera 0 uses (0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+) and camera 1 uses "
                      r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", text)
    if not match:
        raise CheckError("%s Camera registers: cannot read the camera address ranges" % path)
    values = [number(value) for value in match.groups()]
    guide["camera_bases"] = [values[0], values[2]]
    guide["camera_sizes"] = [values[1] - values[0] + 1, values[3] - values[2] + 1]
    guide["camera"] = register_table(camera_lines, path + " Camera registers")

    # Read the mailbox bases and header layout
    mailbox_lines = section(lines, "Mailbox", path)
    text = " ".join(line.strip() for line in mailbox_lines)
    match = re.search(r"newest at (0x[0-9A-Fa-f]+) for camera 0 and (0x[0-9A-Fa-f]+) for camera 1, "
                      r"and the one before it, the previous list, at (0x[0-9A-Fa-f]+) and (0x[0-9A-Fa-f]+)",
                      text)
    if not match:
        raise CheckError("%s Mailbox: cannot read the mailbox addresses" % path)
    values = [number(value) for value in match.groups()]
    guide["newest"] = values[:2]
    guide["previous"] = values[2:]
    rows = list_table(mailbox_lines, path + " Mailbox")
    if rows[0] != ["Offset", "Field", "Contents"]:
        raise CheckError("%s Mailbox: unexpected table header %r" % (path, rows[0]))
    fields = []
    reserved = []
    box = None
    for row in rows[1:]:
        if len(row) != 3:
            raise CheckError("%s Mailbox: row %r has %d cells, not 3" % (path, row[:2], len(row)))
        match = re.match(r"^0x([0-9A-Fa-f]+) \+ (\d+) i$", row[0])
        if match:
            box = (int(match.group(1), 16), int(match.group(2)))
            continue
        first, count = address_range(row[0], path + " Mailbox")
        names = names_of(row[1], path + " Mailbox")
        if not names:
            reserved.append((first, count))
        elif len(names) == 1:
            fields.append({"name": names[0], "start": first, "bytes": count})
        else:
            raise CheckError("%s Mailbox: several fields in one row at %s" % (path, row[0]))
    if box is None:
        raise CheckError("%s Mailbox: no box row (0x... + n i)" % path)
    guide["header_fields"] = fields
    guide["header_reserved"] = reserved
    guide["header_bytes"], guide["box_bytes"] = box
    return guide


# Register decode of the RTL

def find_one(lines, pattern, what, path):
    found = [(index, re.search(pattern, line)) for index, line in enumerate(lines)]
    found = [(index, match) for index, match in found if match]
    if len(found) != 1:
        raise CheckError("%s: expected one %s, found %d" % (path, what, len(found)))
    return found[0]


def case_labels(lines, selector, width, base, path):
    # Labels of the one case statement on selector, each line a label or the default
    index, _ = find_one(lines, r"^\s*case \(%s\)\s*$" % re.escape(selector), "case (%s)" % selector, path)
    label = re.compile(r"^\s*%d'%s([0-9a-fA-F]+)\s*:" % (width, base))
    labels = {}
    for line_number, line in enumerate(lines[index + 1:], index + 2):
        if re.match(r"^\s*endcase\b", line):
            return labels
        match = label.match(line)
        if match:
            value = int(match.group(1), 16 if base == "h" else 10)
            if value in labels:
                raise CheckError("%s:%d: label %s of case (%s) appears twice"
                                 % (path, line_number, match.group(1), selector))
            labels[value] = line_number
        elif not re.match(r"^\s*default\s*:", line) and line.strip():
            raise CheckError("%s:%d: cannot read this line of case (%s): %r"
                             % (path, line_number, selector, line.strip()))
    raise CheckError("%s: case (%s) has no endcase" % (path, selector))


def read_regs(path):
    lines = read_lines(path)
    rtl = {}

    # Find the register page
    _, match = find_one(lines, r"wire in_regs = bus_addr\[15:8\] == 8'h([0-9a-fA-F]{2});", "in_regs decode", path)
    page = int(match.group(1), 16) << 8

    # Collect the write decode
    write_index, _ = find_one(lines, r"^\s*if \(write\) begin\s*$", "if (write) block", path)
    if not re.match(r"^\s*case \(bus_addr\[7:0\]\)\s*$", lines[write_index + 1]):
        raise CheckError("%s:%d: the write block does not open with case (bus_addr[7:0])"
                         % (path, write_index + 2))
    writes = {}
    for address, line_number in case_labels(lines, "bus_addr[7:0]", 8, "h", path).items():
        writes[page + address] = line_number
    read_index = None
    for index, line in enumerate(lines):
        if "bus_addr[7:0]" not in line or re.match(r"^\s*case \(bus_addr\[7:0\]\)\s*$", line):
            continue
        compare = re.search(r"\bwrite\b[^;]*?bus_addr\[7:0\] == 8'h([0-9a-fA-F]{2})", line)
        window = re.search(r"bus_addr\[7:0\] >= 8'h([0-9a-fA-F]{2}) && "
                           r"bus_addr\[7:0\] < 8'h([0-9a-fA-F]{2})", line)
        if compare and line.count("bus_addr[7:0]") == 1:
            writes.setdefault(page + int(compare.group(1), 16), index + 1)
        elif window:
            for address in range(int(window.group(1), 16), int(window.group(2), 16)):
                writes.setdefault(page + address, index + 1)
        elif re.match(r"^\s*read_reg_addr <= bus_addr\[7:0\];\s*$", line):
            read_index = index
        else:
            raise CheckError("%s:%d: cannot read this use of bus_addr[7:0]: %r" % (path, index + 1, line.strip()))
    if read_index is None:
        raise CheckError("%s: read_reg_addr is not taken from bus_addr[7:0]" % path)
    rtl["writes"] = writes

    # Collect the read decode of global and camera bytes
    _, match = find_one(lines, r"^\s*if \(read_reg_addr\[(\d)\]\)\s*$", "camera select on read_reg_addr", path)
    camera_bit = int(match.group(1))
    _, match = find_one(lines, r"wire\s+camera = read_reg_addr\[(\d)\];", "camera bit", path)
    index_bit = int(match.group(1))
    find_one(lines, r"register_byte = camera_byte;", "camera byte select", path)
    if index_bit >= camera_bit:
        raise CheckError("%s: camera bit %d is not below the camera select bit %d" % (path, index_bit, camera_bit))
    reads = {}
    for address, line_number in case_labels(lines, "read_reg_addr", 8, "h", path).items():
        if address >> camera_bit:
            raise CheckError("%s:%d: global read label 8'h%02x lies in the camera half"
                             % (path, line_number, address))
        reads[page + address] = line_number
    selector = "read_reg_addr[%d:0]" % (index_bit - 1)
    camera_reads = case_labels(lines, selector, index_bit, "h", path)
    rtl["camera_bases"] = [page + (1 << camera_bit) + (camera << index_bit) for camera in range(2)]
    rtl["camera_size"] = 1 << index_bit
    for base in rtl["camera_bases"]:
        for offset, line_number in camera_reads.items():
            reads[base + offset] = line_number
    rtl["reads"] = reads

    # Split the mailbox address
    _, match = find_one(lines, r"wire\s+in_mailbox = bus_addr\[15:13\] == 3'd0 && \((.*)\);",
                        "in_mailbox decode", path)
    values = []
    for term in match.group(1).split("||"):
        term_match = re.match(r"^\s*bus_addr\[11:10\] == 2'd(\d)\s*$", term)
        if not term_match:
            raise CheckError("%s: cannot read in_mailbox term %r" % (path, term.strip()))
        values.append(int(term_match.group(1)))
    _, match = find_one(lines, r"wire\s+mailbox_camera = bus_addr\[(\d+)\];", "mailbox camera bit", path)
    camera_bit = int(match.group(1))
    _, match = find_one(lines, r"mailbox_rd_previous <= bus_addr\[(\d+)\];", "previous list bit", path)
    previous_bit = int(match.group(1))
    find_one(lines, r"wire \[9:0\] offset = bus_addr\[9:0\];", "mailbox offset", path)
    _, match = find_one(lines, r"mailbox_rd_header <= offset < 10'd(\d+);", "header test", path)
    rtl["header_bytes"] = int(match.group(1))
    newest = {}
    for value in values:
        address = value << 10
        newest[(address >> camera_bit) & 1] = address
    if sorted(newest) != [0, 1] or len(values) != 2:
        raise CheckError("%s: the mailbox decode does not give one list window a camera" % path)
    if previous_bit != 12:
        raise CheckError("%s: previous list bit %d overlaps the mailbox decode" % (path, previous_bit))
    rtl["newest"] = [newest[0], newest[1]]
    rtl["previous"] = [newest[0] | 1 << previous_bit, newest[1] | 1 << previous_bit]
    return rtl


def read_mailbox(path):
    lines = read_lines(path)
    header = case_labels(lines, "rd_byte_last", 4, "d", path)
    box = case_labels(lines, "rd_byte_held", 4, "d", path)
    if sorted(box) != list(range(len(box))):
        raise CheckError("%s: box byte labels %s are not 0 to n - 1" % (path, sorted(box)))
    return {"header": header, "box_bytes": len(box)}


# Testbench header

def read_header(path):
    lines = read_lines(path)
    constants = {}
    comments = []
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r"^constexpr (?:u?int\d+_t|int) (k\w+) = (0x[0-9a-fA-F]+|\d+);\s*(?://.*)?$", text)
        if match:
            if match.group(1) in constants:
                raise CheckError("%s:%d: %s defined twice" % (path, line_number, match.group(1)))
            constants[match.group(1)] = (number(match.group(2)), line_number)
        elif text.startswith("//"):
            comments.append(text)
        elif text and not re.match(r"^(#pragma once|#include <\w+>|namespace [\w:]+ \{|\}\s*//.*|\})$", text):
            raise CheckError("%s:%d: cannot read %r" % (path, line_number, text))
    text = " ".join(comments)
    match = re.search(r"at kCamera \+ (0x[0-9a-fA-F]+) \* camera\b", text)
    if not match:
        raise CheckError("%s: no comment gives the camera stride (kCamera + 0x.. * camera)" % path)
    stride = number(match.group(1))
    if not re.search(r"at kMailbox \* \(c \+ 1\)", text):
        raise CheckError("%s: no comment gives the mailbox rule (kMailbox * (c + 1))" % path)
    return constants, stride


# Comparisons

def compare_rtl(guide, rtl, regs_path):
    say("guide against the decode of %s" % regs_path)
    if rtl["camera_bases"] != guide["camera_bases"] or guide["camera_sizes"] != [rtl["camera_size"]] * 2:
        fail("camera blocks at %s in the guide, decoded at %s in %s" % (
            " and ".join(span(base, size) for base, size in zip(guide["camera_bases"], guide["camera_sizes"])),
            " and ".join(span(base, rtl["camera_size"]) for base in rtl["camera_bases"]), regs_path))
    else:
        say("camera blocks %s: same in both" % " and ".join(span(base, rtl["camera_size"])
                                                            for base in rtl["camera_bases"]))

    registers = [(None, 0, register) for register in guide["global"]]
    for camera, base in enumerate(guide["camera_bases"]):
        registers += [(camera, base, register) for register in guide["camera"]]
    owned = {}
    for camera, base, register in registers:
        label = register["name"] if camera is None else "camera %d %s" % (camera, register["name"])
        addresses = range(base + register["start"], base + register["start"] + register["bytes"])
        problems = []
        for address in addresses:
            if address in owned:
                problems.append("0x%04X also belongs to %s" % (address, owned[address]))
            owned[address] = label
            readable = address in rtl["reads"]
            writable = address in rtl["writes"]
            if register["access"] in READABLE and not readable:
                problems.append("0x%04X missing from the read case" % address)
            if register["access"] not in READABLE and readable:
                problems.append("0x%04X has a read label (line %d)" % (address, rtl["reads"][address]))
            if register["access"] in WRITABLE and not writable:
                problems.append("0x%04X missing from the write decode" % address)
            if register["access"] not in WRITABLE and writable:
                problems.append("0x%04X is decoded for write (line %d)" % (address, rtl["writes"][address]))
        where = "%s %s (%s, %s)" % (label, span(base + register["start"], register["bytes"]),
                                     plural(register["bytes"], "byte"), register["access"])
        if problems:
            for problem in problems:
                fail("%s: %s in %s" % (where, problem, regs_path))
        else:
            say("%s: decoded" % where)

    for kind, decode in (("read", rtl["reads"]), ("write", rtl["writes"])):
        for address in sorted(decode):
            if address not in owned:
                fail("0x%04X is decoded for %s at %s:%d but lies in no register of the guide"
                     % (address, kind, regs_path, decode[address]))


def compare_mailbox(guide, rtl, mailbox, regs_path, mailbox_path):
    say("mailbox of the guide against %s and %s" % (regs_path, mailbox_path))
    for name in ("newest", "previous"):
        if guide[name] != rtl[name]:
            fail("%s lists at 0x%04X and 0x%04X in the guide, decoded at 0x%04X and 0x%04X in %s"
                 % (name, guide[name][0], guide[name][1], rtl[name][0], rtl[name][1], regs_path))
        else:
            say("%s lists at 0x%04X and 0x%04X: same in both" % (name, rtl[name][0], rtl[name][1]))
    if guide["header_bytes"] != rtl["header_bytes"]:
        fail("header of %d bytes in the guide, %d in %s" % (guide["header_bytes"], rtl["header_bytes"], regs_path))
    else:
        say("header of %d bytes: same in both" % rtl["header_bytes"])
    if guide["box_bytes"] != mailbox["box_bytes"]:
        fail("box record of %d bytes in the guide, %d byte labels in %s"
             % (guide["box_bytes"], mailbox["box_bytes"], mailbox_path))
    else:
        say("box record of %d bytes: same in both" % mailbox["box_bytes"])

    owned = {}
    for field in guide["header_fields"]:
        problems = []
        for offset in range(field["start"], field["start"] + field["bytes"]):
            if offset in owned:
                problems.append("offset 0x%03X also belongs to %s" % (offset, owned[offset]))
            owned[offset] = field["name"]
            if offset not in mailbox["header"]:
                problems.append("offset 0x%03X missing from the header case" % offset)
        where = "header %s 0x%03X (%s)" % (field["name"], field["start"], plural(field["bytes"], "byte"))
        if problems:
            for problem in problems:
                fail("%s: %s in %s" % (where, problem, mailbox_path))
        else:
            say("%s: decoded" % where)
    for first, count in guide["header_reserved"]:
        say("header 0x%03X to 0x%03X: reserved in the guide" % (first, first + count - 1))
    for offset in sorted(mailbox["header"]):
        if offset not in owned:
            fail("header offset 0x%03X has a label at %s:%d but no field in the guide"
                 % (offset, mailbox_path, mailbox["header"][offset]))
        if offset >= guide["header_bytes"]:
            fail("header offset 0x%03X lies beyond the %d-byte header" % (offset, guide["header_bytes"]))


def compare_header(guide, constants, stride, header_path):
    say("guide against the constants of %s" % header_path)

    def expect(name, value, what):
        if name not in constants:
            fail("%s missing from %s (%s, 0x%X in the guide)" % (name, header_path, what, value))
        elif constants[name][0] != value:
            fail("%s = 0x%X at %s:%d, but %s is 0x%X in the guide"
                 % (name, constants[name][0], header_path, constants[name][1], what, value))
        else:
            say("%s = 0x%X: %s" % (name, value, what))

    # Compare the commands and the layout
    expect("kCommandWrite", guide["commands"]["WRITE"], "command WRITE")
    expect("kCommandRead", guide["commands"]["READ"], "command READ")
    expect("kCamera", guide["camera_bases"][0], "camera 0 block")
    if guide["camera_bases"][0] + stride != guide["camera_bases"][1]:
        fail("camera stride 0x%X in %s, but the guide puts camera 1 at 0x%04X"
             % (stride, header_path, guide["camera_bases"][1]))
    else:
        say("camera stride 0x%X: camera 1 block" % stride)
    expect("kMailbox", guide["newest"][0], "camera 0 newest list")
    if "kMailbox" in constants and 2 * constants["kMailbox"][0] != guide["newest"][1]:
        fail("kMailbox * 2 = 0x%X, but the guide puts the newest list of camera 1 at 0x%04X"
             % (2 * constants["kMailbox"][0], guide["newest"][1]))
    expect("kPrevious", guide["previous"][0] - guide["newest"][0], "previous list offset")
    if guide["previous"][1] - guide["newest"][1] != guide["previous"][0] - guide["newest"][0]:
        fail("the guide's previous lists are not at one offset from the newest")
    expect("kHeaderBytes", guide["header_bytes"], "header bytes")
    expect("kBoxBytes", guide["box_bytes"], "box record bytes")

    # Compare the register addresses
    named = set()
    for table, mapping in (("global", GLOBAL_CONSTANTS), ("camera", CAMERA_CONSTANTS)):
        registers = {register["name"]: register for register in guide[table]}
        for constant, names in mapping.items():
            missing = [name for name in names if name not in registers]
            if missing:
                fail("%s names %s, which the guide's %s table lacks" % (constant, ", ".join(missing), table))
                continue
            named.update(names)
            first = registers[names[0]]
            expect(constant, first["start"], "%s %s" % (table, " ".join(names)))
            following = first["start"] + first["bytes"]
            for name in names[1:]:
                if registers[name]["start"] != following:
                    fail("%s covers %s, but %s is at 0x%04X, not 0x%04X after %s"
                         % (constant, " ".join(names), name, registers[name]["start"], following, names[0]))
                following = registers[name]["start"] + registers[name]["bytes"]

    # Compare the bit masks
    registers = {register["name"]: register for register in guide["global"]}
    for constant, (register, bit) in BIT_CONSTANTS.items():
        if register not in registers or bit not in registers[register]["bits"]:
            fail("%s names bit %s of %s, which the guide does not give" % (constant, bit, register))
            continue
        expect(constant, 1 << registers[register]["bits"][bit], "%s bit %s" % (register, bit))

    # List constants outside the name tables and registers without a constant
    known = set(GLOBAL_CONSTANTS) | set(CAMERA_CONSTANTS) | set(BIT_CONSTANTS) | set(LAYOUT_CONSTANTS)
    for constant in sorted(set(constants) - known, key=lambda name: constants[name][1]):
        fail("%s at %s:%d is in no name table of this check" % (constant, header_path, constants[constant][1]))
    unnamed = [register["name"] for table in ("global", "camera") for register in guide[table]
               if register["name"] not in named]
    say("registers without a testbench constant: %s" % (", ".join(unnamed) or "none"))


def main():
    parser = argparse.ArgumentParser(description="compare the host register map of the guide, RTL and testbench")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--header", default=os.path.join(ROOT, "tb", "top", "host_map.h"))
    parser.add_argument("--regs", default=os.path.join(ROOT, "rtl", "host", "host_regs.v"))
    parser.add_argument("--mailbox", default=os.path.join(ROOT, "rtl", "host", "mailbox.v"))
    args = parser.parse_args()

    try:
        say("reading %s" % args.interface)
        guide = read_guide(args.interface)
        say("guide: %d global registers, %d camera registers, %d header fields, commands %s"
            % (len(guide["global"]), len(guide["camera"]), len(guide["header_fields"]),
               ", ".join("%s 0x%02X" % item for item in sorted(guide["commands"].items()))))
        say("reading %s" % args.regs)
        rtl = read_regs(args.regs)
        say("decode: %d read bytes, %d write bytes" % (len(rtl["reads"]), len(rtl["writes"])))
        say("reading %s" % args.mailbox)
        mailbox = read_mailbox(args.mailbox)
        say("mailbox: %d header byte labels, %d box byte labels" % (len(mailbox["header"]), mailbox["box_bytes"]))
        say("reading %s" % args.header)
        constants, stride = read_header(args.header)
        say("testbench: %d constants" % len(constants))
    except CheckError as error:
        print("regmap: FAIL cannot check: %s" % error)
        return 1

    compare_rtl(guide, rtl, args.regs)
    compare_mailbox(guide, rtl, mailbox, args.regs, args.mailbox)
    compare_header(guide, constants, stride, args.header)

    if failures:
        print("regmap: FAIL %s" % plural(len(failures), "difference"))
        return 1
    say("passed, the guide, the RTL and the testbench header agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
