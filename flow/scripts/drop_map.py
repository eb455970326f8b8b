#!/usr/bin/env python3
# Static IR drop map of the top

import argparse
import math
import os
import struct
import sys
import tomllib
import zlib

import numpy as np

SUPPLY = 0.7
PARTITION = "asu_slice"
CSV_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PIXELS_PER_UM = 2.0

FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    " ": ["00000"] * 7,
}


def fail(message):
    print(f"drop_map: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Drawing

def text(image, x, y, string, colour, scale=2):
    for index, char in enumerate(string.upper()):
        glyph = FONT.get(char, FONT[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (index * 6 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = colour


def colour_map(values):
    stops = np.array([[40, 40, 160], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 30]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


# Inputs

def read_grid(path):
    die, blocks, wires = None, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "die" and len(fields) == 6:
                    dbu = int(fields[5])
                    die = [int(value) / dbu for value in fields[1:5]]
                elif fields[0] == "inst" and len(fields) == 7:
                    blocks.append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
                elif fields[0] == "wire" and len(fields) == 7:
                    wires.append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse: {line.rstrip()!r}")
    if die is None:
        fail(f"{path} has no die line")
    blocks = [(name, master, *[value / dbu for value in box]) for name, master, *box in blocks]
    wires = [(net, layer, *[value / dbu for value in box]) for net, layer, *box in wires]
    for net in ("VDD", "VSS"):
        if not any(wire[0] == net for wire in wires):
            fail(f"{path} has no {net} strap")
    return die, blocks, wires


def read_sources(path, net):
    try:
        with open(path, "rb") as handle:
            points = tomllib.load(handle)["power"]["sources"][net]
        points = [(float(x), float(y)) for layer, x, y in points if layer == "M9"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no readable {net} feed points ({error})")
    if not points:
        fail(f"{path} holds no {net} feed point")
    return points


def read_voltages(path):
    names, values = [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if header != CSV_HEADER:
            fail(f"{path} line 1 is not the voltage file header: {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                row = [float(field) for field in fields[3:6]]
                if not all(math.isfinite(value) for value in row):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.rstrip()!r}")
            names.append(fields[0])
            values.append(row)
    if not values:
        fail(f"{path} holds no node")
    return np.array(values), names


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of the top")
    parser.add_argument("--title", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scale-mv", type=float, default=25.0)
    parser.add_argument("--run", default="")
    options = parser.parse_args()
    scale_mv = options.scale_mv
    supply_mv = SUPPLY * 1000

    # Read the grid dump
    die, blocks, wires = read_grid(options.grid)
    print(f"drop_map: {len(blocks)} macros and {len(wires)} strap shapes from {options.grid}", flush=True)
    die_width, die_height = die[2], die[3]
    pixels = PIXELS_PER_UM
    margin_left, margin_top, gap = 20, 40, 70
    panel_width = int(die_width * pixels)
    panel_height = int(die_height * pixels)
    width = panel_width + 2 * margin_left
    height = margin_top + 2 * (panel_height + gap) + 40
    image = np.full((height, width, 3), 255, np.uint8)
    text(image, margin_left, 10, options.title, (0, 0, 0), 2)

    worst_list = []
    for panel_index, (net, path, supply) in enumerate((("VDD", options.vdd, SUPPLY), ("VSS", options.vss, 0.0))):
        data, names = read_voltages(path)
        sources = read_sources(options.sources, net)
        print(f"drop_map: {net} has {len(names)} nodes in {path} and {len(sources)} feed points", flush=True)
        drop = np.abs(data[:, 2] - supply) * 1000
        top = margin_top + panel_index * (panel_height + gap) + 20
        worst_index = int(drop.argmax())
        worst = drop[worst_index]
        worst_name = plain(names[worst_index])
        worst_list.append(f"{net} {worst:.1f} mV ({100 * worst / supply_mv:.2f}%) at {worst_name} "
                          f"({data[worst_index, 0]:.3f}, {data[worst_index, 1]:.3f})")
        text(image, margin_left, top - 18,
             "%s: WORST DROP %.1F MV (%.2F%%) AT %s" % (net, worst, 100 * worst / supply_mv, worst_name.upper()),
             (0, 0, 0), 2)

        # Bin the node drops, keeping the worst per pixel, and spread them over empty pixels nearby
        columns = (data[:, 0] * pixels).astype(int).clip(0, panel_width - 1)
        rows = ((die_height - data[:, 1]) * pixels).astype(int).clip(0, panel_height - 1)
        field = np.full((panel_height, panel_width), np.nan)
        order = np.argsort(drop)
        field[rows[order], columns[order]] = drop[order]
        for _ in range(3):
            padded = np.pad(field, 1, constant_values=np.nan)
            neighbours = np.stack([padded[1 + dy:1 + dy + panel_height, 1 + dx:1 + dx + panel_width]
                                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
            fill = np.nanmax(np.where(np.isnan(neighbours), -1, neighbours), axis=0)
            field = np.where(np.isnan(field) & (fill >= 0), fill, field)

        # Fill each partition with its supply node drop, because the top sees a partition as one abstract
        first_node = {}
        for index, name in enumerate(names):
            first_node.setdefault(name, index)
        for name, master, left, bottom, right, upper in blocks:
            if master != PARTITION:
                continue
            if name not in first_node:
                fail(f"{path} has no supply node of partition {plain(name)}")
            x0, x1 = int(left * pixels), int(right * pixels)
            y0, y1 = int((die_height - upper) * pixels), int((die_height - bottom) * pixels)
            field[y0:y1, x0:x1] = drop[first_node[name]]
        empty = np.isnan(field)
        panel = np.where(empty[..., None], np.uint8(225), colour_map(np.where(empty, 0, field) / scale_mv))

        def rectangle(left, bottom, right, upper, colour, fill=False):
            x0, x1 = int(left * pixels), max(int(left * pixels) + 1, int(right * pixels))
            y0 = int((die_height - upper) * pixels)
            y1 = max(y0 + 1, int((die_height - bottom) * pixels))
            x0, y0 = max(x0, 0), max(y0, 0)
            if fill:
                panel[y0:y1, x0:x1] = colour
            else:
                panel[y0:y1, x0:x0 + 1] = colour
                panel[y0:y1, x1 - 1:x1] = colour
                panel[y0:y0 + 1, x0:x1] = colour
                panel[y1 - 1:y1, x0:x1] = colour

        # Draw the straps of this net, M7 as thin light lines
        for wire_net, layer, left, bottom, right, upper in wires:
            if wire_net != net:
                continue
            if layer == "M7":
                middle = (left + right) / 2
                rectangle(middle, bottom, middle, upper, (150, 150, 150), True)
            elif layer == "M8":
                middle = (bottom + upper) / 2
                rectangle(left, middle, right, middle, (90, 90, 90), True)
            elif layer == "M9":
                rectangle(left, bottom, right, upper, (30, 30, 30), True)

        # Draw the macro outlines, feed points and die
        for name, master, left, bottom, right, upper in blocks:
            rectangle(left, bottom, right, upper, (255, 255, 255) if master == PARTITION else (120, 60, 160))
            if master == PARTITION:
                rectangle(left + 0.5, bottom + 0.5, right - 0.5, upper - 0.5, (0, 0, 0))
        for x, y in sources:
            column, row = int(x * pixels), int((die_height - y) * pixels)
            panel[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 0, 255)
        rectangle(0, 0, die_width, die_height, (0, 0, 0))
        image[top:top + panel_height, margin_left:margin_left + panel_width] = panel

    # Draw the colour scale and legend
    bar_top = height - 32
    bar = colour_map(np.linspace(0, 1, 400))[None, :, :].repeat(12, axis=0)
    image[bar_top:bar_top + 12, margin_left + 90:margin_left + 490] = bar
    text(image, margin_left, bar_top + 1, "0 MV", (0, 0, 0), 2)
    text(image, margin_left + 500, bar_top + 1,
         "%.0F MV (%.1F%%)" % (scale_mv, 100 * scale_mv / supply_mv), (0, 0, 0), 2)
    text(image, margin_left + 700, bar_top + 1,
         "M9 BLACK, M8 DARK GREY, M7 LIGHT GREY, FEED POINTS MAGENTA, PARTITIONS WHITE", (0, 0, 0), 2)

    # Write the picture and the summary
    write_png(options.output + ".tmp", image)
    summary = f"asu_top IR drop, run {options.run}: worst " + ", ".join(worst_list)
    with open(options.summary + ".tmp", "w") as handle:
        handle.write(summary + "\n")
    os.replace(options.output + ".tmp", options.output)
    os.replace(options.summary + ".tmp", options.summary)
    print(f"drop_map: wrote {options.output}")
    print(summary)


main()
