#!/usr/bin/env python3
# Mutated RTL of the surviving mutants

import argparse
import glob
import json
import os
import re
import shutil
import sys

DESIGN_FILES = {
    "ovp_lane": "designs/ovp_lane.json",
    "ovp_lane_eco": "designs/ovp_lane_eco.json",
    "ovp_map_cache": "designs/ovp_map_cache.json",
    "taiko_ovp": "design.json",
}

# Edits of the sign-off mutant reports
# Each edit is (file, new file or None, [(old, new), ...]). A new file is a renamed copy of the module, so
# that a mutant placed in one instance of a lane leaves the other three lanes as written. Every old text
# must occur exactly once, or the mutant is not built.

RING_CAPTURE = (
    "rtl/common/ovp_ring_node.sv", None, [(
        "    if (!clk_side_reset && !command_valid && arrival) begin\n"
        "      command_opcode <= command_word[3:0];\n",
        "    if (!(!clk_side_reset && !command_valid && arrival)) begin\n"
        "      command_opcode <= command_word[3:0];\n"
        "    end\n"
        "    if (!clk_side_reset && !command_valid && arrival) begin\n",
    )])

PARSER_STATUS = (
    "rtl/lane/ovp_lane_parser.sv", None, [(
        "      decide_status = STATUS_REWRITTEN;\n"
        "      decide_lookup = 1'b1;\n"
        "    end\n",
        "      decide_status = STATUS_REWRITTEN;\n"
        "      decide_lookup = 1'b1;\n"
        "    end\n"
        "    if (overlay && instance_hit) begin\n"
        "      decide_status[0] = 1'b1;\n"
        "    end\n",
    )])

READ_ENTRY = [(
    "      read_wait <= active & read_entry & table_known & granted;\n",
    "      read_wait <= active & 1'b1 & table_known & granted;\n",
)]

SERVED = [
    ("command_valid & ~served & ~read_wait", "command_valid & ~(~served) & ~read_wait"),
    ("served <= command_valid & (served | command_done);", "served <= command_valid & (~served | command_done);"),
]

SPARE_KEY = [(
    "      if (spare_valid) begin\n"
    "        lookup_req_key <= spare_key;\n",
    "      if (1'b0) begin\n"
    "        lookup_req_key <= spare_key;\n",
)]

RESET_BYPASS = [("assign reset_n = test_mode ? reset_in_n : synced_n;", "assign reset_n = 1'b0 ? reset_in_n : synced_n;")]


def lane_instance(instance, module, path, edits):
    """Place a mutated copy of one lane submodule in one lane of the top."""
    return [
        (path, path.replace(".sv", "_mutant.sv"), [(f"module {module}\n", f"module {module}_mutant\n")] + edits),
        ("rtl/lane/ovp_lane.sv", "rtl/lane/ovp_lane_mutant.sv", [
            ("module ovp_lane\n", "module ovp_lane_mutant\n"),
            (f"  {module} u_", f"  {module}_mutant u_"),
        ]),
        ("rtl/top/taiko_ovp.sv", None, [(f"  ovp_lane {instance} (", f"  ovp_lane_mutant {instance} (")]),
    ]


MUTANTS = {
    # frozen lane
    "lane_ring_capture": {
        "level": "ovp_lane", "number": 28, "edits": [RING_CAPTURE],
    },
    "lane_parser_status": {
        "level": "ovp_lane", "number": 29, "edits": [PARSER_STATUS],
    },

    # frozen map-cache
    "map_cache_ring_capture": {
        "level": "ovp_map_cache", "number": 20, "edits": [RING_CAPTURE],
    },

    # frozen top, partitions as RTL
    "top_reset_bypass": {
        "level": "taiko_ovp", "number": 8, "edits": [
            ("rtl/common/ovp_reset_sync.sv", "rtl/common/ovp_reset_sync_mutant.sv",
             [("module ovp_reset_sync (", "module ovp_reset_sync_mutant (")] + RESET_BYPASS),
            ("rtl/map_cache/ovp_map_cache.sv", None,
             [("  ovp_reset_sync u_reset_sync (", "  ovp_reset_sync_mutant u_reset_sync (")]),
        ],
    },
    "top_read_entry": {
        "level": "taiko_ovp", "number": 90,
        "edits": lane_instance("u_lane3", "ovp_lane_control", "rtl/lane/ovp_lane_control.sv", READ_ENTRY),
    },
    "top_served": {
        "level": "taiko_ovp", "number": 97,
        "edits": lane_instance("u_lane1", "ovp_lane_control", "rtl/lane/ovp_lane_control.sv", SERVED),
    },
    "top_spare_key": {
        "level": "taiko_ovp", "number": 105,
        "edits": lane_instance("u_lane1", "ovp_lane_lookup", "rtl/lane/ovp_lane_lookup.sv", SPARE_KEY),
    },

    # ECO lane
    "eco_lane_ring_capture": {
        "level": "ovp_lane_eco", "number": 29, "edits": [RING_CAPTURE],
    },

    # bad case, the ring's write flag lost at the node
    "mutant_bad_ring_write": {
        "level": "ovp_lane", "edits": [(
            "rtl/common/ovp_ring_node.sv", None,
            [("      ring_out_write <= ring_in_write;\n", "      ring_out_write <= 1'b0;\n")])],
    },

    # stand-ins for the top's mutants at the partition that holds them
    "map_cache_reset_bypass": {
        "level": "ovp_map_cache", "stand_in": "top_reset_bypass",
        "edits": [("rtl/common/ovp_reset_sync.sv", None, RESET_BYPASS)],
    },
    "lane_read_entry": {
        "level": "ovp_lane", "stand_in": "top_read_entry",
        "edits": [("rtl/lane/ovp_lane_control.sv", None, READ_ENTRY)],
    },
    "lane_served": {
        "level": "ovp_lane", "stand_in": "top_served",
        "edits": [("rtl/lane/ovp_lane_control.sv", None, SERVED)],
    },
    "lane_spare_key": {
        "level": "ovp_lane", "stand_in": "top_spare_key",
        "edits": [("rtl/lane/ovp_lane_lookup.sv", None, SPARE_KEY)],
    },
}


# Reset lengths of the interface
# Both sides of a proof can carry this rule at the level's top. A pulse on a reset pin that ends early is
# stretched to the minimum that the interface requires (40 clk cycles for rst_n, 6 ring_clk cycles for
# ring_rst_n), and a longer one passes unchanged, so the proof sees every legal reset and no other.
RESET_RULE = """// Reset lengths of the interface

module reset_rule (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n_pin,
  input  logic ring_rst_n_pin,
  output logic rst_n,
  output logic ring_rst_n
);

  logic [5:0] core_cycles;
  logic [2:0] ring_cycles;

  // count clk cycles from the fall of rst_n, up to 40
  always_ff @(posedge clk) begin
    if (!rst_n_pin || (core_cycles != 6'd0 && core_cycles < 6'd40)) begin
      core_cycles <= (core_cycles < 6'd40) ? core_cycles + 6'd1 : core_cycles;
    end else begin
      core_cycles <= 6'd0;
    end
  end

  assign rst_n = rst_n_pin && (core_cycles == 6'd0 || core_cycles >= 6'd40);

  // count ring_clk cycles from the fall of ring_rst_n, up to 6
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_pin || (ring_cycles != 3'd0 && ring_cycles < 3'd6)) begin
      ring_cycles <= (ring_cycles < 3'd6) ? ring_cycles + 3'd1 : ring_cycles;
    end else begin
      ring_cycles <= 3'd0;
    end
  end

  assign ring_rst_n = ring_rst_n_pin && (ring_cycles == 3'd0 || ring_cycles >= 3'd6);

endmodule
"""

RESET_RULE_INSTANCE = """
  logic legal_rst_n;
  logic legal_ring_rst_n;

  reset_rule u_reset_rule (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n_pin      (rst_n),
    .ring_rst_n_pin (ring_rst_n),
    .rst_n          (legal_rst_n),
    .ring_rst_n     (legal_ring_rst_n)
  );
"""


def add_reset_rule(path, top):
    text = open(path).read()
    header = re.search(r"^module " + top + r"\b.*?\n\);\n", text, re.S | re.M)
    if header is None:
        sys.exit(f"mutant: no port list of {top} in {path}")
    body, count = re.subn(r"\((ring_)?rst_n\)", lambda match: f"(legal_{match.group(1) or ''}rst_n)",
                          text[header.end():])
    if count == 0:
        sys.exit(f"mutant: {top} passes no reset pin on in {path}")
    open(path, "w").write(text[:header.end()] + RESET_RULE_INSTANCE + body)
    return count


def design_files(level):
    design = json.load(open(DESIGN_FILES[level]))
    files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
    if not files:
        sys.exit(f"mutant: no RTL files for {level}")
    return design["top"], files


def source_of(files, path):
    matches = [name for name in files if name == path or name.endswith("/" + path)]
    if len(matches) != 1:
        sys.exit(f"mutant: {path} matches {len(matches)} files of the level")
    return matches[0]


def apply(text, edits, path):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant: {path}: found {count} copies of {old.strip()!r}, expected 1")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS) + ["list"])
    parser.add_argument("out", nargs="?")
    parser.add_argument("--golden", action="store_true", help="copy the unmutated sources only")
    parser.add_argument("--reset-rule", action="store_true", help="hold every reset pulse to the interface's minimum")
    arguments = parser.parse_args()

    # list the mutants and their levels
    if arguments.name == "list":
        for name, mutant in MUTANTS.items():
            print(name, mutant["level"], DESIGN_FILES[mutant["level"]], mutant.get("number", "-"))
        return

    mutant = MUTANTS[arguments.name]
    top, files = design_files(mutant["level"])
    out = arguments.out or f"build/mutants/{arguments.name}/rtl"
    if os.path.isdir(out):
        shutil.rmtree(out)

    # copy the level's sources
    copies = {}
    for name in files:
        target = os.path.join(out, os.path.relpath(name, os.path.commonpath(files)))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)
        copies[name] = target
    order = [copies[name] for name in files]

    # apply the edits to the copies
    changed = 0
    for path, new_path, edits in ([] if arguments.golden else mutant["edits"]):
        source = source_of(files, path)
        text = apply(open(source).read(), edits, path)
        if new_path is None:
            target = copies[source]
        else:
            target = os.path.join(os.path.dirname(copies[source]), os.path.basename(new_path))
            if target in order:
                sys.exit(f"mutant: {new_path} already exists")
            order.append(target)
        open(target, "w").write(text)
        changed += len(edits)
        print(f"mutant: {arguments.name}: {len(edits)} edits in {os.path.relpath(target, out)}")

    # put the reset rule in front of the level's top
    if arguments.reset_rule:
        top_file = [name for name in order if re.search(r"^module " + top + r"\b", open(name).read(), re.M)]
        if len(top_file) != 1:
            sys.exit(f"mutant: {len(top_file)} files hold module {top}")
        count = add_reset_rule(top_file[0], top)
        rule_file = os.path.join(out, "reset_rule.sv")
        open(rule_file, "w").write(RESET_RULE)
        order.insert(0, rule_file)
        print(f"mutant: reset rule in front of {top}, {count} reset connections")

    # list the files in read order
    with open(os.path.join(out, "files.txt"), "w") as listing:
        for name in order:
            listing.write(os.path.abspath(name) + "\n")
    with open(os.path.join(out, "top.txt"), "w") as handle:
        handle.write(top + "\n")
    print(f"mutant: {arguments.name} ({mutant['level']}, top {top}): {len(order)} files, {changed} edits, in {out}")


if __name__ == "__main__":
    main()
