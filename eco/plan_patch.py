#!/usr/bin/env python3
"""Plans the LLR sign ECO on the released netlist and writes it as Tcl data for eco/eco.tcl."""

import argparse
import collections
import sys

from netlist import Netlist, OUTPUT_PINS

LANES = 4
WINDOW = 32
LLR_BITS = 12
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco_llr_negate"

# New flops, each clocked like a register beside it in the same unit
NEW_FLOPS = [("u_ring.llr_negate_reg", "u_ring.enable_reg"),
             ("u_scale_crossing.scale_held[8]_reg", "u_scale_crossing.scale_held[7]_reg"),
             ("u_scale_crossing.scale[8]_reg", "u_scale_crossing.scale[7]_reg")]
for lane in range(LANES):
    NEW_FLOPS.append((f"u_engine{lane}.window_negate_reg", f"u_engine{lane}.window_scale[7]_reg"))
    NEW_FLOPS.append((f"u_engine{lane}.u_output.product_negate_reg",
                      f"u_engine{lane}.u_output.product_left[21]_reg"))


def port_map():
    """Patch ports against pins of the released layout and of the new flops."""
    inputs = {
        "ring_reset": "u_ring_reset.stage2_reg/QN",
        "idle_seen_n": "u_ring.idle_seen_reg/QN",
        "addressed_n": "u_ring.addressed_reg/QN",
        "write_data1_n": "u_ring.write_data[1]_reg/QN",
        "llr_negate_n": "new:u_ring.llr_negate_reg/QN",
        "ring_out_data1_old": "u_ring.ring_out_data[1]_reg/D",
        "request_seen_n": "u_scale_crossing.u_sync_scale_request.stage2_reg/QN",
        "scale_acknowledge_n": "u_scale_crossing.scale_acknowledge_reg/QN",
        "scale_held8_n": "new:u_scale_crossing.scale_held[8]_reg/QN",
        "core_reset": "u_core_reset.stage2_reg/QN",
        "scale_request_n": "u_scale_crossing.scale_request_reg/QN",
        "acknowledge_seen_n": "u_scale_crossing.u_sync_scale_acknowledge.stage2_reg/QN",
        "scale8_n": "new:u_scale_crossing.scale[8]_reg/QN",
    }
    for bit in range(3):
        inputs[f"byte_count_n[{bit}]"] = f"u_ring.byte_count[{bit}]_reg/QN"
    for bit in range(8):
        inputs[f"command_n[{bit}]"] = f"u_ring.command[{bit}]_reg/QN"
    for lane in range(LANES):
        for bit in range(7):
            inputs[f"schedule_n[{7 * lane + bit}]"] = f"u_engine{lane}.schedule[{bit}]_reg/QN"
        inputs[f"window_negate_n[{lane}]"] = f"new:u_engine{lane}.window_negate_reg/QN"
        inputs[f"product_negate_n[{lane}]"] = f"new:u_engine{lane}.u_output.product_negate_reg/QN"
    outputs = {
        "llr_negate_next": "new:u_ring.llr_negate_reg/D",
        "ring_out_data1_next": "u_ring.ring_out_data[1]_reg/D",
        "scale_held8_next": "new:u_scale_crossing.scale_held[8]_reg/D",
        "scale8_next": "new:u_scale_crossing.scale[8]_reg/D",
    }
    for lane in range(LANES):
        outputs[f"window_negate_next[{lane}]"] = f"new:u_engine{lane}.window_negate_reg/D"
        outputs[f"product_negate_next[{lane}]"] = f"new:u_engine{lane}.u_output.product_negate_reg/D"
    return inputs, outputs


def find_llr_root(base, lane, bit):
    """The net that every reorder entry of one LLR bit writes: the output unit's result bit."""
    counts = collections.Counter()
    muxes = []
    for entry in range(WINDOW):
        register = f"u_engine{lane}.u_reorder.entry_data[{entry}][{bit}]_reg"
        mux = base.root_driver(base.pin_net(register, "D"))
        if mux is None:
            raise RuntimeError(f"{register} has no driver")
        muxes.append(mux[0])
        for pin, net in base.cells[mux[0]][1].items():
            if pin not in OUTPUT_PINS:
                counts[(base.root_driver(net), pin)] += 1
    by_driver = collections.defaultdict(list)
    for (driver, pin), count in counts.items():
        by_driver[driver].append(count)
    common = [driver for driver, count in by_driver.items() if sum(count) == WINDOW and driver]
    common = [driver for driver in common if not base.is_register(driver[0])]
    if len(common) != 1:
        raise RuntimeError(f"lane {lane} bit {bit}: {len(common)} candidate result nets")
    driver = common[0]
    data_pins = set()
    for mux in muxes:
        pins = [pin for pin, net in base.cells[mux][1].items()
                if pin not in OUTPUT_PINS and base.root_driver(net) == driver]
        if len(pins) != 1:
            raise RuntimeError(f"{mux} reads the result net of lane {lane} bit {bit} on {pins}")
        data_pins.add((mux, pins[0]))
    return driver, data_pins


def split_moves(base, net, entry_pins, target):
    """Loads of a result net's buffer tree that must keep the unsigned value, moved to target.
    A buffer whose whole subtree reads the unsigned value moves as a whole."""
    moves = []

    def subtree_kinds(buffer_name):
        _, loads = base.buffer_tree(base.pin_net(buffer_name, "Y"))
        return {(name, pin) in entry_pins for name, pin, _ in loads}

    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in base.loads.get(current, []):
            if base.is_buffer(name):
                kinds = subtree_kinds(name)
                if kinds == {False}:
                    moves.append((name, "A", target))
                elif kinds == {True, False}:
                    stack.append(base.pin_net(name, "Y"))
            elif (name, pin) not in entry_pins:
                moves.append((name, pin, target))
    return moves


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def brace(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="final netlist of the released layout")
    parser.add_argument("patched", help="synthesis of the patched RTL")
    parser.add_argument("patch", help="synthesized patch logic")
    parser.add_argument("output", help="Tcl data for eco/eco.tcl")
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    patch = Netlist(arguments.patch)
    report = []

    # New registers against the patched synthesis, with their clocks
    base_registers = {name for name in base.cells if base.is_register(name)}
    patched_registers = {name for name in patched.cells if patched.is_register(name)}
    new_registers = sorted(patched_registers - base_registers)
    planned = sorted(name for name, _ in NEW_FLOPS)
    if new_registers != planned:
        raise RuntimeError(f"the patched synthesis adds {new_registers}, the ECO adds {planned}")
    removed = sorted({name for name in base_registers if base.function(name) != "DLL"} - patched_registers)
    if removed:
        raise RuntimeError(f"the patched synthesis drops registers {removed[:10]}")
    for name, sibling in NEW_FLOPS:
        if patched.root_driver(patched.pin_net(name, "CLK")) != patched.root_driver(patched.pin_net(sibling, "CLK")) \
                or patched.pin_net(name, "CLK") != patched.pin_net(sibling, "CLK"):
            raise RuntimeError(f"{name} and {sibling} have different clocks in the patched synthesis")
    report.append(f"new registers: {len(new_registers)}, each clocked as in the patched synthesis")

    # Cut points. The ring strobe is taken after the port's buffers.
    inputs, outputs = port_map()
    strobe = "ring_in_strobe"
    while len(base.loads.get(strobe, [])) == 1 and base.is_buffer(base.loads[strobe][0][0]):
        buffer_name = base.loads[strobe][0][0]
        strobe = base.pin_net(buffer_name, "Y")
    if strobe == "ring_in_strobe":
        raise RuntimeError("ring_in_strobe has no port buffer")
    inputs["ring_in_strobe"] = f"{buffer_name}/Y"
    for lane in range(LANES):
        for bit in range(LLR_BITS):
            inputs[f"llr_unsigned[{LLR_BITS * lane + bit}]"] = None
            outputs[f"llr_signed[{LLR_BITS * lane + bit}]"] = None
    missing = (patch.inputs - set(inputs)) | (set(inputs) - patch.inputs) | \
        (patch.outputs - set(outputs)) | (set(outputs) - patch.outputs)
    if missing:
        raise RuntimeError(f"patch ports and cut points differ: {sorted(missing)[:10]}")

    references = {}
    nets = []
    moves = []

    def reference(pin_reference):
        if pin_reference.startswith("new:"):
            flop, pin = pin_reference[4:].rsplit("/", 1)
            name = f"{PREFIX}_flop_{len(nets)}"
            nets.append(name)
            return f"new:{name}", (flop, pin, name)
        instance, pin = pin_reference.rsplit("/", 1)
        base.pin_net(instance, pin)
        key = f"ref:{len(references)}"
        references[key] = pin_reference
        return key, None

    port_net = {}
    flop_pins = []
    for port, pin_reference in list(inputs.items()) + list(outputs.items()):
        if pin_reference is None:
            continue
        key, flop_pin = reference(pin_reference)
        if flop_pin:
            flop_pins.append(flop_pin)
        port_net[port] = key

    # The ring's CONTROL read: the released D net feeds the patch, and D takes the patch output
    name = f"{PREFIX}_ring_out_data1"
    nets.append(name)
    port_net["ring_out_data1_next"] = f"new:{name}"
    moves.append(("u_ring.ring_out_data[1]_reg", "D", f"new:{name}"))

    # LLR bits that the patch negates: the result net keeps its buffer tree and entries and is
    # driven by the patch, while its driver moves to a new net for the unsigned value
    signed_bits = 0
    for lane in range(LANES):
        for bit in range(LLR_BITS):
            index = LLR_BITS * lane + bit
            alias = patch.aliases.get(f"llr_signed[{index}]")
            driver, entry_pins = find_llr_root(base, lane, bit)
            result_net = base.pin_net(*driver)
            if alias == f"llr_unsigned[{index}]":
                key, _ = reference(f"{driver[0]}/{driver[1]}")
                port_net[f"llr_unsigned[{index}]"] = key
                continue
            if f"llr_signed[{index}]" not in patch.driver:
                raise RuntimeError(f"llr_signed[{index}] is neither driven nor passed through")
            signed_bits += 1
            unsigned = f"{PREFIX}_unsigned_{lane}_{bit}"
            nets.append(unsigned)
            key, _ = reference(f"{driver[0]}/{driver[1]}")
            port_net[f"llr_signed[{index}]"] = key
            port_net[f"llr_unsigned[{index}]"] = f"new:{unsigned}"
            moves.append((driver[0], driver[1], f"new:{unsigned}"))
            kept = split_moves(base, result_net, entry_pins, f"new:{unsigned}")
            moves.extend(kept)
            report.append(f"lane {lane} bit {bit}: result {driver[0]}/{driver[1]}, "
                          f"{len(entry_pins)} entries, {len(kept)} loads kept unsigned")
    report.append(f"LLR bits negated: {signed_bits}")

    # Patch cells and their nets
    cells = []
    internal = {}
    for name, (cell_type, connections) in sorted(patch.cells.items()):
        pins = []
        for pin, net in sorted(connections.items()):
            net = patch.aliases.get(net, net)
            if net in port_net:
                key = port_net[net]
            elif net in patch.inputs or net in patch.outputs:
                raise RuntimeError(f"patch port {net} has no cut point")
            else:
                if net not in internal:
                    internal[net] = f"{PREFIX}_net_{len(internal)}"
                    nets.append(internal[net])
                key = f"new:{internal[net]}"
            pins.append(f"{pin} {key}")
        cells.append(brace(f"{PREFIX}_{name.strip('_')} {cell_type} {tcl_list(pins)}"))
    report.append(f"patch cells: {len(cells)}, new flops: {len(NEW_FLOPS)}, moved pins: {len(moves)}")

    with open(arguments.output, "w") as handle:
        handle.write(f"# Written by eco/plan_patch.py from {arguments.base}, {arguments.patched} "
                     f"and {arguments.patch}\n")
        handle.write("set eco_references {\n")
        for key, pin_reference in references.items():
            handle.write(f"  {key} {brace(pin_reference)}\n")
        handle.write("}\nset eco_nets {\n")
        for name in nets:
            handle.write(f"  {name}\n")
        handle.write("}\nset eco_flops {\n")
        for name, sibling in NEW_FLOPS:
            pins = [f"{pin} new:{net}" for flop, pin, net in flop_pins if flop == name]
            handle.write(f"  {brace(f'{brace(name)} {SCAN_FLOP} {brace(sibling)} {tcl_list(pins)}')}\n")
        handle.write("}\nset eco_cells {\n")
        for cell in cells:
            handle.write(f"  {cell}\n")
        handle.write("}\nset eco_moves {\n")
        for instance, pin, key in moves:
            handle.write(f"  {brace(f'{brace(instance)} {pin} {key}')}\n")
        handle.write("}\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
