#!/usr/bin/env python3
"""Check the register tables of the interface document against the register decode of the RTL."""

import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile


class Failure(Exception):
    pass


# Each unit is swept through its own register port, and its document table
# is found under its section heading. Offsets are those of the unit's port.
UNITS = {
    "system": "System registers",
    "tile": "Tile registers",
    "output": "Output registers",
    "capture": "Capture registers",
}

# register units whose offsets the RTL names in localparams
NAMED = {"system": "system_regs.sv", "capture": "capture_ring.sv"}

PAGE = 0x1000
SPACE = 0x100000


def sweep_addresses(unit):
    addresses = list(range(0, PAGE, 4))
    if unit == "tile":
        addresses += list(range(0x80000, 0xA0000, 4))
    # one word in every other page catches a decode that ignores high bits
    covered = set(addresses)
    addresses += [page for page in range(PAGE, SPACE, PAGE) if page not in covered]
    return addresses


HARNESS = r"""
module interface_sweep;
  import lunette_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Only the unit being swept is clocked, which keeps the run short. The
  // enables change while the clock is low.
  logic [3:0] active = '1;
  wire clk_system  = clk && active[0];
  wire clk_tile    = clk && active[1];
  wire clk_output  = clk && active[2];
  wire clk_capture = clk && active[3];

  // system registers, with the fence answered as by an empty posted crossing
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;
  reg_req_t sol_req, mem_req;
  reg_rsp_t sol_rsp;

  always_ff @(posedge clk_system) begin
    sol_rsp       <= '0;
    sol_rsp.ready <= sol_req.valid && !sol_rsp.ready;
  end

  system_regs system_unit (
    .clk(clk_system), .rst, .bus_req, .bus_decode(decode_bus(bus_req.addr, bus_req.write)), .bus_rsp, .sol_req, .sol_region(), .sol_fence(), .sol_index(), .sol_rsp,
    .sol_drained(1'b1), .sol_failed(1'b0), .mem_req, .mem_rsp('0), .pll0_locked(1'b1), .pll1_locked(1'b1),
    .timebase_aligned(1'b1), .sol_in_reset(1'b0), .mem_in_reset(1'b0), .net_in_reset(1'b0), .trip(1'b0),
    .fault('0), .step_count('0), .clear_trip(), .commit(), .reset_sol(), .reset_mem(), .reset_net(),
    .watchdog_enable(), .ip_address(), .link_up(1'b0), .link_speed(2'd3), .phy_status_valid(1'b0),
    .phy_reset_released(1'b0), .frames_received('0), .frames_dropped('0), .frames_bad('0), .frames_sent('0),
    .epoch('0), .requests_executed('0), .rejected_stale('0), .rejected_number('0), .rejected_malformed('0),
    .responses_cached('0)
  );

  // tile registers of a halted tile, with lanes that answer a read at once
  reg_req_t tile_req;
  reg_rsp_t tile_rsp;
  logic [LANES-1:0] coef_re, coef_rvalid;

  always_ff @(posedge clk_tile) coef_rvalid <= coef_re;

  tile_regs tile_unit (
    .clk(clk_tile), .rst, .commit(1'b0), .reg_req(tile_req), .reg_rsp(tile_rsp), .running(1'b0), .topology('0),
    .group_state('0), .overrun(1'b0), .parity(1'b0), .arith(1'b0), .status_clear(1'b0), .run(), .run_rise(),
    .columns(), .export_row(), .row_mode(), .group_config(), .phase_step(), .column_index('0),
    .column_source(), .input_index('0), .input_config(), .live_request_a('0), .live_a(), .live_request_b('0),
    .live_b(), .threshold_request('0), .threshold(), .map_lookup(1'b0), .map_key('0), .map_topology(),
    .coef_we(), .coef_re, .coef_addr(), .coef_wdata(), .coef_wparity(), .coef_rvalid, .coef_rdata('0)
  );

  // output registers
  reg_req_t output_req;
  reg_rsp_t output_rsp;
  logic [6:0] tb_sol = '0;

  always_ff @(posedge clk_output) tb_sol <= tb_sol == 7'(STEP_SOL - 1) ? '0 : tb_sol + 7'd1;

  output_unit output_unit_0 (
    .clk_sol(clk_output), .rst_por_sol(rst), .tb_sol, .commit(1'b0), .reg_req(output_req), .reg_rsp(output_rsp),
    .rd_row_a(), .rd_row_b(), .value_a_t0('0), .value_a_t1('0), .value_b_t0('0), .value_b_t1('0),
    .trip_sol(1'b0), .fault_nan(), .capture_codes(), .capture_valid(), .enc_a(), .enc_b(), .enc_z(),
    .clk_dac(clk_output), .rst_dac(rst), .tb_dac(6'd0), .trip_async(1'b0), .dac_data(), .dac_sync_n(), .dac_sclk_en()
  );

  // capture registers
  reg_req_t capture_req;
  reg_rsp_t capture_rsp;

  capture_ring capture_unit (
    .clk(clk_capture), .rst, .reg_req(capture_req), .reg_rsp(capture_rsp), .initialized(1'b0), .code_fill('0),
    .code_head('0), .code_drop(), .code_take(1'b0), .mark_last(1'b0), .write_active(1'b0),
    .write_request(), .write_step(), .write_mark()
  );

  // Inputs change at the falling edge and responses are sampled there, and
  // every access waits for its ready before valid drops.
  task automatic access(input int unit, input bit write, input logic [19:0] addr);
    logic        ready, error;
    logic [31:0] rdata;
    int          cycles;

    @(negedge clk);
    case (unit)
      0: begin bus_req.write = write; bus_req.addr = {4'd0, addr}; bus_req.wdata = DATA; bus_req.valid = 1'b1; end
      1: begin tile_req.write = write; tile_req.addr = addr; tile_req.wdata = DATA; tile_req.valid = 1'b1; end
      2: begin output_req.write = write; output_req.addr = addr; output_req.wdata = DATA; output_req.valid = 1'b1; end
      default: begin
        capture_req.write = write; capture_req.addr = addr; capture_req.wdata = DATA; capture_req.valid = 1'b1;
      end
    endcase

    ready  = 1'b0;
    error  = 1'b1;
    rdata  = '0;
    cycles = 0;
    while (!ready && cycles < 40) begin
      @(negedge clk);
      cycles++;
      case (unit)
        0: begin ready = bus_rsp.ready; error = bus_rsp.error; rdata = bus_rsp.rdata; end
        1: begin ready = tile_rsp.ready; error = tile_rsp.error; rdata = tile_rsp.rdata; end
        2: begin ready = output_rsp.ready; error = output_rsp.error; rdata = output_rsp.rdata; end
        default: begin ready = capture_rsp.ready; error = capture_rsp.error; rdata = capture_rsp.rdata; end
      endcase
    end

    case (unit)
      0: bus_req.valid = 1'b0;
      1: tile_req.valid = 1'b0;
      2: output_req.valid = 1'b0;
      default: capture_req.valid = 1'b0;
    endcase
    $display("ACCESS %0d %0d %05h %0d %0d %08h", unit, write, addr, ready, error, rdata);
    @(negedge clk);
  endtask

  initial begin
    bus_req     = '0;
    tile_req    = '0;
    output_req  = '0;
    capture_req = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (8) @(negedge clk);
    active = '0;

SWEEPS
    $display("SWEEP DONE");
    $finish;
  end

endmodule
"""

# Written to every address. It is a legal COLUMNS value, a RUN write of 0 and
# a GROUP word that names rows 0, so that only decode and access refuse it.
WRITE_DATA = 0x14


def harness_text():
    lines = []
    for index, unit in enumerate(UNITS):
        addresses = sweep_addresses(unit)
        for write in (0, 1):
            lines.append("    // %s, %s" % (unit, "writes" if write else "reads after reset"))
            lines.append("    active = 4'b%s;" % "".join("1" if i == index else "0" for i in reversed(range(4))))
            runs = []
            for address in addresses:
                if runs and address == runs[-1][1] + 4:
                    runs[-1][1] = address
                else:
                    runs.append([address, address])
            for first, last in runs:
                lines.append("    for (int a = 'h%05X; a <= 'h%05X; a += 4) access(%d, %d, 20'(a));"
                             % (first, last, index, write))
    text = HARNESS.replace("SWEEPS", "\n".join(lines))
    return text.replace("DATA", "32'h%08X" % WRITE_DATA)


def rtl_files(rtl_dir):
    listing = os.path.join(rtl_dir, "files.f")
    with open(listing) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]
    return [os.path.join(rtl_dir, os.path.basename(name)) for name in names]


def run_sweep(rtl_dir):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure("%s is not installed, so the RTL decode cannot be swept" % tool)
    with tempfile.TemporaryDirectory() as work:
        harness = os.path.join(work, "interface_sweep.sv")
        with open(harness, "w") as handle:
            handle.write(harness_text())
        image = os.path.join(work, "sweep.vvp")
        compiled = subprocess.run(["iverilog", "-g2012", "-I" + rtl_dir, "-s", "interface_sweep", "-o", image]
                                  + rtl_files(rtl_dir) + [harness], capture_output=True, text=True)
        if compiled.returncode != 0:
            errors = [line for line in compiled.stderr.splitlines() if "sorry" not in line]
            raise Failure("iverilog failed on the sweep harness:\n" + "\n".join(errors[-20:]))
        ran = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    if ran.returncode != 0 or "SWEEP DONE" not in ran.stdout:
        raise Failure("the sweep did not finish:\n" + (ran.stdout + ran.stderr)[-2000:])

    result = {unit: {} for unit in UNITS}
    names = list(UNITS)
    pattern = re.compile(r"^ACCESS (\d) ([01]) ([0-9a-f]{5}) ([01xz]) ([01xz]) ([0-9a-fA-FxXzZ]{8})$")
    for line in ran.stdout.splitlines():
        if not line.startswith("ACCESS"):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure("unparsed sweep line: %s" % line)
        unit = names[int(match.group(1))]
        write = match.group(2) == "1"
        address = int(match.group(3), 16)
        kind = "write" if write else "read"
        if match.group(4) != "1":
            raise Failure("%s offset 0x%05X: the %s was never answered" % (unit, address, kind))
        if match.group(5) not in ("0", "1") or re.search(r"[xXzZ]", match.group(6)):
            raise Failure("%s offset 0x%05X: the %s was answered with unknown bits (%s)" % (unit, address, kind, line))
        entry = result[unit].setdefault("%05X" % address, {})
        if write:
            entry["write_ok"] = match.group(5) == "0"
        else:
            entry["read_ok"] = match.group(5) == "0"
            entry["reset"] = int(match.group(6), 16)
    for unit in UNITS:
        expected = len(sweep_addresses(unit))
        complete = sum(1 for entry in result[unit].values() if "read_ok" in entry and "write_ok" in entry)
        if complete != expected:
            raise Failure("%s: %d of %d offsets swept both ways" % (unit, complete, expected))
    return result


# document tables

def read_tables(path):
    """Rows of the first list-table under each section heading, by heading."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = {}
    heading = None
    index = 0
    while index < len(lines):
        line = lines[index]
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", underline) and len(underline) >= len(line.rstrip()):
            heading = line.strip()
            index += 2
            continue
        if line.strip().startswith(".. list-table::") and heading is not None and heading not in tables:
            index, rows = read_list_table(lines, index + 1, path)
            tables[heading] = rows
            continue
        index += 1
    return tables


def read_list_table(lines, index, path):
    rows = []
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if not stripped:
            index += 1
            continue
        if not line.startswith("   "):
            break
        if re.match(r"^   \* -( |$)", line):
            rows.append([line[7:].strip()])
        elif re.match(r"^     -( |$)", line):
            if not rows:
                raise Failure("%s:%d: a cell before the first row" % (path, index + 1))
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        elif stripped.startswith(":") and not rows:
            pass
        else:
            raise Failure("%s:%d: unparsed table line: %s" % (path, index + 1, stripped))
        index += 1
    return index, rows


OFFSET = re.compile(r"^(0x[0-9A-Fa-f]+)((?:\s*\+\s*(?:0x[0-9A-Fa-f]+|\d+)\s*[a-z])*)\s*(?:\((.*)\))?$")
TERM = re.compile(r"\+\s*(0x[0-9A-Fa-f]+|\d+)\s*([a-z])")
RANGE = re.compile(r"^([a-z]) = (\d+) to (\d+)$")


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text.replace(",", ""))


def expand_offset(text, where):
    plain = text.replace("``", "").strip()
    match = OFFSET.match(plain)
    if not match:
        raise Failure("%s: offset '%s' is not in the form 0x0100 + 4c (c = 0 to 31)" % (where, text))
    base = int(match.group(1), 16)
    terms = [(number(step), name) for step, name in TERM.findall(match.group(2))]
    ranges = {}
    if match.group(3):
        for part in match.group(3).split(","):
            found = RANGE.match(part.strip())
            if not found:
                raise Failure("%s: range '%s' is not in the form c = 0 to 31" % (where, part.strip()))
            ranges[found.group(1)] = range(int(found.group(2)), int(found.group(3)) + 1)
    names = [name for _, name in terms]
    if sorted(names) != sorted(ranges) or len(set(names)) != len(names):
        raise Failure("%s: offset '%s' names %s but gives ranges for %s" % (where, text, names, sorted(ranges)))
    words = []
    for values in itertools.product(*(ranges[name] for name in names)):
        words.append((base + sum(step * value for (step, _), value in zip(terms, values)),
                      dict(zip(names, values))))
    return words


def register_name(template, values):
    name = template.replace("``", "").strip()
    for variable, value in values.items():
        name = re.sub(r"\[%s\]" % variable, "[%d]" % value, name)
    return name


def document_words(tables, unit, path):
    heading = UNITS[unit]
    if heading not in tables:
        raise Failure("%s: no list-table under the heading '%s'" % (path, heading))
    rows = tables[heading]
    if len(rows) < 2:
        raise Failure("%s: the table under '%s' has no register rows" % (path, heading))
    header = [cell.strip() for cell in rows[0]]
    for column in ("Offset", "Name", "Access", "Reset"):
        if column not in header:
            raise Failure("%s: the table under '%s' has no column %s" % (path, heading, column))
    position = {column: header.index(column) for column in header}
    words = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise Failure("%s: '%s' row '%s' has %d cells, the header %d" % (path, heading, row[0], len(row),
                                                                             len(header)))
        where = "%s, %s row %s" % (path, heading, row[position["Name"]])
        access = row[position["Access"]].split(",")[0].strip()
        if access not in ("R", "RW", "W"):
            raise Failure("%s: access '%s' is not R, RW or W" % (where, row[position["Access"]]))
        reset_text = row[position["Reset"]].replace("``", "").strip()
        reset = None
        if re.fullmatch(r"0x[0-9A-Fa-f_]+|[0-9][0-9,]*", reset_text):
            reset = number(reset_text.replace("_", ""))
        for address, values in expand_offset(row[position["Offset"]], where):
            if address in words:
                raise Failure("%s: offset 0x%05X is also %s" % (where, address, words[address]["name"]))
            words[address] = {"name": register_name(row[position["Name"]], values), "access": access,
                              "reset": reset}
    return words


def rtl_names(rtl_dir, unit):
    with open(os.path.join(rtl_dir, NAMED[unit])) as handle:
        text = handle.read()
    found = re.findall(r"localparam\s+logic\s*\[19:0\]\s+([A-Z_]+)\s*=\s*20'h([0-9A-Fa-f]+)\s*;", text)
    if not found:
        raise Failure("%s: no register offsets found" % NAMED[unit])
    return {int(value, 16): name for name, value in found}


def compare(unit, words, swept, names):
    problems = []
    mapped = {int(key, 16): entry for key, entry in swept.items() if entry["read_ok"] or entry["write_ok"]}
    swept_addresses = {int(key, 16) for key in swept}

    for address in sorted(set(mapped) - set(words)):
        entry = mapped[address]
        problems.append("%s offset 0x%05X answers (%s) but the document has no register there"
                        % (unit, address, "read and write" if entry["read_ok"] and entry["write_ok"]
                           else "read" if entry["read_ok"] else "write"))
    for address in sorted(set(words) - set(mapped)):
        if address in swept_addresses:
            problems.append("%s %s at 0x%05X: the RTL refuses every access there" % (unit, words[address]["name"],
                                                                                     address))
        else:
            problems.append("%s %s at 0x%05X lies outside the swept offsets" % (unit, words[address]["name"],
                                                                                address))

    for address in sorted(set(words) & set(mapped)):
        word, entry = words[address], mapped[address]
        want_read, want_write = True, word["access"] != "R"
        if (entry["read_ok"], entry["write_ok"]) != (want_read, want_write):
            problems.append("%s %s at 0x%05X is %s in the document, the RTL %s" % (
                unit, word["name"], address, word["access"],
                "reads and writes" if entry["read_ok"] and entry["write_ok"] else
                "reads only" if entry["read_ok"] else "writes only"))
        if word["access"] == "W" and entry["reset"] != 0:
            problems.append("%s %s at 0x%05X is write-only in the document but reads 0x%X"
                            % (unit, word["name"], address, entry["reset"]))
        if word["access"] != "R" and word["reset"] is not None and word["reset"] != entry["reset"]:
            problems.append("%s %s at 0x%05X resets to 0x%X in the document, 0x%X in the RTL"
                            % (unit, word["name"], address, word["reset"], entry["reset"]))
        if names is not None and address in names and names[address] != word["name"]:
            problems.append("%s offset 0x%05X is %s in the document, %s in the RTL" % (unit, address, word["name"],
                                                                                       names[address]))
    if names is not None:
        for address, name in sorted(names.items()):
            if address not in words:
                problems.append("%s %s (0x%05X) is decoded in the RTL but not in the document" % (unit, name,
                                                                                                   address))
    return problems


# top-level ports

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w\s,]*?)\s*,?\s*(?://.*)?$")


def rtl_ports(rtl_dir):
    with open(os.path.join(rtl_dir, "lunette_top.sv")) as handle:
        text = handle.read()
    header = re.search(r"module\s+lunette_top\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise Failure("lunette_top.sv: no port list found")
    ports = {}
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise Failure("lunette_top.sv: unparsed port line: %s" % line.strip())
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            if name.strip():
                ports[name.strip()] = (match.group(1).replace("put", ""), width)
    if not ports:
        raise Failure("lunette_top.sv: no ports found")
    return ports


def document_ports(tables, path):
    heading = "Top-level ports"
    if heading not in tables or len(tables[heading]) < 2:
        raise Failure("%s: no port table under the heading '%s'" % (path, heading))
    header = tables[heading][0]
    for column in ("Port", "Width", "Dir"):
        if column not in header:
            raise Failure("%s: the port table has no column %s" % (path, column))
    ports = {}
    for row in tables[heading][1:]:
        names = [name.strip() for name in row[header.index("Port")].replace("``", "").split(",")]
        width_text = row[header.index("Width")].strip()
        if width_text.endswith(" each"):
            widths = [int(width_text.split()[0])] * len(names)
        else:
            widths = [int(width) for width in width_text.split(",")]
        if len(widths) != len(names):
            raise Failure("%s: port row %s gives %d widths for %d ports" % (path, names[0], len(widths), len(names)))
        direction = row[header.index("Dir")].strip()
        for name, width in zip(names, widths):
            if name in ports:
                raise Failure("%s: port %s is listed twice" % (path, name))
            ports[name] = (direction, width)
    return ports


def compare_ports(documented, rtl):
    problems = []
    for name in sorted(set(rtl) - set(documented)):
        problems.append("port %s is in lunette_top but not in the document" % name)
    for name in sorted(set(documented) - set(rtl)):
        problems.append("port %s is in the document but not in lunette_top" % name)
    for name in sorted(set(rtl) & set(documented)):
        if rtl[name] != documented[name]:
            problems.append("port %s is %s %d in the document, %s %d in lunette_top"
                            % ((name,) + documented[name] + rtl[name]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl", help="RTL folder with its files.f")
    parser.add_argument("--sweep", help="take the sweep from this JSON file instead of simulating")
    parser.add_argument("--save-sweep", help="write the sweep to this JSON file")
    args = parser.parse_args()

    try:
        if args.sweep:
            with open(args.sweep) as handle:
                swept = json.load(handle)
        else:
            swept = run_sweep(args.rtl)
        if args.save_sweep:
            with open(args.save_sweep, "w") as handle:
                json.dump(swept, handle)

        tables = read_tables(args.doc)
        problems = compare_ports(document_ports(tables, args.doc), rtl_ports(args.rtl))
        registers = 0
        words = 0
        for unit in UNITS:
            documented = document_words(tables, unit, args.doc)
            names = rtl_names(args.rtl, unit) if unit in NAMED else None
            problems += compare(unit, documented, swept[unit], names)
            registers += len(tables[UNITS[unit]]) - 1
            words += len(documented)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("check_interface: %s" % error, file=sys.stderr)
        return 1

    for problem in problems[:60]:
        print("MISMATCH " + problem)
    if len(problems) > 60:
        print("... %d more" % (len(problems) - 60))
    if problems:
        print("check_interface: %d mismatches between %s and the RTL" % (len(problems), args.doc))
        return 1
    print("check_interface: the ports and %d register rows (%d words) in %d units match the RTL"
          % (registers, words, len(UNITS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
