import argparse
import math
import struct
import sys
import zlib
from array import array

# UNITS
# The first unit with a prefix that starts the cell name takes the cell.
# A prefix in the form ".NAME." matches that level anywhere in the name.
UNITS = [
    ("memory-test controller", (255, 215, 0), ["u_memory_test."]),
    ("memory-test collars", (139, 69, 19), [".u_collar."]),
    ("ingress", (148, 103, 189), ["u_ingress."]),
    ("window control", (227, 119, 194), ["u_window_control."]),
    ("exponential", (31, 119, 180), ["u_preintegrator.u_exponential."]),
    ("delta state", (255, 127, 14), ["u_preintegrator.u_delta_state."]),
    ("MAC lane 0", (24, 110, 50), ["u_preintegrator.u_mac_array.g_lane[0]."]),
    ("MAC lane 1", (80, 170, 90), ["u_preintegrator.u_mac_array.g_lane[1]."]),
    ("MAC lane 2", (160, 215, 150), ["u_preintegrator.u_mac_array.g_lane[2]."]),
    # The read registers at the top of the preintegrator and the operand select at the top of the MAC
    # array feed every lane, so they are drawn with the sequencer.
    ("sequencer and covariance hub", (214, 39, 40),
     ["u_preintegrator.u_sequencer.", "u_preintegrator.u_cov_ram_", "u_preintegrator.u_mac_array.",
      "u_preintegrator."]),
    ("factor writer and stream master", (188, 189, 34), ["u_factor_writer.", "u_stream."]),
    ("register port and file", (140, 86, 75), ["u_register_port.", "u_register_file."]),
    ("feature pipe", (23, 190, 207), ["u_feature_pipe."]),
    ("clock tree buffers", (20, 20, 20), ["clkbuf_", "clkload", "sram_clock_tap"]),
    ("scan_en tree", (0, 0, 160), ["scan_enable_"]),
]
# cells of the SRAM observation, drawn only in the ECO's picture (--eco)
ECO_UNIT = ("SRAM observation (ECO)", (255, 0, 255), ["eco_observe_"])
OTHER = ("other cells", (170, 170, 170))
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

WHITE = (255, 255, 255)
DIE_FILL = (244, 244, 244)
DIE_EDGE = (64, 64, 64)
MACRO_FILL = (222, 222, 222)
MACRO_EDGE = (40, 40, 40)
INK = (20, 20, 20)

# FONT
# 5x7 glyphs, one hex byte a row from the top, bit 4 the left column. Descenders add two rows.
GLYPHS = {
    " ": "00000000000000", "_": "0000000000001f", ".": "0000000000000c", ",": "0000000000000c0408",
    "-": "0000001f000000", "[": "0e08080808080e", "]": "0e02020202020e", "(": "02040808080402",
    ")": "08040202020408", "/": "00010204081000", ":": "000c0c000c0c00", "0": "0e11131519110e",
    "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202",
    "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f", "a": "00000e010f110f",
    "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e",
    "f": "0609081c080808", "g": "00000f1111110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111",
    "n": "00001619111111", "o": "00000e1111110e", "p": "00001e1111111e1010", "q": "00000f1111110f0101",
    "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11", "y": "0000111111110f010e",
    "z": "00001f0204081f",
}


class PictureError(Exception):
    pass


# LEF AND DEF
def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None}
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    for name, master in masters.items():
        if master["size"] is None:
            raise PictureError(f"master {name} has no SIZE")
    return masters


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": []}
    section = None
    statements = {"COMPONENTS": [], "PINS": []}
    expected = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    statements[section].append(line)
            elif words[0] in statements:
                section = words[0]
                expected[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise PictureError(f"DIEAREA is not a rectangle: {line.strip()}")
                design["die"] = tuple(numbers)
    if design["units"] is None or design["die"] is None:
        raise PictureError(f"{path} has no UNITS or DIEAREA")

    for section, lines in statements.items():
        entries = [entry.split() for entry in " ".join(lines).split(";") if entry.strip()]
        if section not in expected:
            raise PictureError(f"{path} has no {section} section")
        if len(entries) != expected[section]:
            raise PictureError(f"{section} holds {len(entries)} entries, its header says {expected[section]}")
        for words in entries:
            if words[0] != "-":
                raise PictureError(f"unparsed {section} entry: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                design["components"].append(parse_component(words))
            else:
                design["pins"].extend(parse_pin(words))
    return design


def parse_component(words):
    name = words[1].replace("\\", "")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            index = words.index(status)
            return name, words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]
    raise PictureError(f"component {name} is not placed")


def parse_pin(words):
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return []
    places = []
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            places.append((int(words[index + 2]), int(words[index + 3])))
    if not places:
        raise PictureError(f"pin {words[1]} is not placed")
    return places


# CELLS BY UNIT
def unit_of(name):
    for index, (label, colour, prefixes) in enumerate(UNITS):
        if any(prefix in name if prefix.startswith(".") else name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS)


def outline(component, master, units):
    x, y, orientation = component[2:]
    width, height = (round(size * units) for size in master["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# RASTER
class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.palette = [colour]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, x0, y0, x1, y1, colour):
        value = self.index(colour)
        x0, x1 = max(x0, 0), min(x1, self.width)
        for y in range(max(y0, 0), min(y1, self.height)):
            self.pixels[y * self.width + x0:y * self.width + x1] = bytes([value]) * max(x1 - x0, 0)

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, scale, colour):
        for offset, character in enumerate(string):
            rows = bytes.fromhex(GLYPHS.get(character, GLYPHS["_"]))
            left = x + offset * 6 * scale
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        top = y + row * scale
                        self.fill(left + column * scale, top, left + (column + 1) * scale, top + scale, colour)

    def save(self, path):
        rows = b"".join(b"\0" + self.pixels[y * self.width:(y + 1) * self.width] for y in range(self.height))
        palette = b"".join(bytes(colour) for colour in self.palette)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            png.write(chunk(b"PLTE", palette))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))


def text_width(string, scale):
    return (6 * len(string) - 1) * scale


# PICTURE
def draw(design, masters, png_path, width):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = 8
    die_width = width - 2 * margin
    scale = die_width / (die_x1 - die_x0)
    die_height = round((die_y1 - die_y0) * scale)

    def to_pixels(x, y):
        return (x - die_x0) * scale, (die_y1 - y) * scale

    # cell area per unit and pixel
    colours = [unit[1] for unit in UNITS] + [OTHER[1]]
    coverage = [array("f", bytes(4 * die_width * die_height)) for colour in colours]
    counts = [0] * len(colours)
    macros = []
    skipped = 0
    unknown = set()
    for component in design["components"]:
        master = masters.get(component[1])
        if master is None:
            unknown.add(component[1])
            continue
        if master["class"].startswith("BLOCK"):
            macros.append((component[0], outline(component, master, design["units"])))
            continue
        if master["class"].startswith(LEFT_OUT_CLASSES):
            skipped += 1
            continue
        unit = unit_of(component[0])
        counts[unit] += 1
        x0, y0, x1, y1 = outline(component, master, design["units"])
        left, top = to_pixels(x0, y1)
        right, bottom = to_pixels(x1, y0)
        # Each cell is widened by half a pixel on every side, so rows of cells under a pixel high read as
        # areas and not as stripes.
        left, top, right, bottom = left - 0.5, top - 0.5, right + 0.5, bottom + 0.5
        for row in range(max(int(top), 0), min(math.ceil(bottom), die_height)):
            share_y = min(bottom, row + 1) - max(top, row)
            for column in range(max(int(left), 0), min(math.ceil(right), die_width)):
                share = (min(right, column + 1) - max(left, column)) * share_y
                coverage[unit][row * die_width + column] += share
    if unknown:
        raise PictureError(f"masters not in the LEFs: {' '.join(sorted(unknown))}")
    empty = [UNITS[index][0] for index in range(len(UNITS)) if counts[index] == 0]
    if empty:
        raise PictureError(f"units that match no cell: {', '.join(empty)}")
    if not macros:
        raise PictureError("no SRAM macro in the DEF")

    entries = [(label, colour) for label, colour, prefixes in UNITS] + [OTHER, ("SRAM macro", MACRO_FILL)]
    legend_rows = (len(entries) + 1) // 2
    canvas = Canvas(width, die_height + 3 * margin + 8 + 22 * legend_rows, WHITE)
    canvas.fill(margin, margin, margin + die_width, margin + die_height, DIE_FILL)

    # Each pixel takes the unit with the most cell area in it, and stays empty below half a pixel.
    indices = [canvas.index(colour) for colour in colours]
    for row in range(die_height):
        base = row * die_width
        line = canvas.pixels[(margin + row) * width + margin:(margin + row) * width + margin + die_width]
        for column in range(die_width):
            shares = [layer[base + column] for layer in coverage]
            best = max(shares)
            if sum(shares) >= 0.5:
                line[column] = indices[shares.index(best)]
        canvas.pixels[(margin + row) * width + margin:(margin + row) * width + margin + die_width] = line

    # SRAM macros
    for name, (x0, y0, x1, y1) in sorted(macros):
        left, top = (margin + round(value) for value in to_pixels(x0, y1))
        right, bottom = (margin + round(value) for value in to_pixels(x1, y0))
        canvas.fill(left, top, right, bottom, MACRO_FILL)
        canvas.frame(left, top, right, bottom, MACRO_EDGE)
        path = [part for part in name.split(".") if part != "u_sram"]
        label = path[-1][2:] if path[-1].startswith("u_") else path[-1]
        label_scale = 2 if text_width(label, 2) < right - left - 8 else 1
        canvas.text((left + right - text_width(label, label_scale)) // 2, (top + bottom - 7 * label_scale) // 2,
                    label, label_scale, INK)

    # die outline and pins
    canvas.frame(margin - 1, margin - 1, margin + die_width + 1, margin + die_height + 1, DIE_EDGE)
    for x, y in design["pins"]:
        column, row = (margin + round(value) for value in to_pixels(x, y))
        edges = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(edges, key=edges.get)
        if edge == "west":
            canvas.fill(margin - 6, row, margin - 1, row + 1, INK)
        elif edge == "east":
            canvas.fill(margin + die_width + 1, row, margin + die_width + 6, row + 1, INK)
        elif edge == "south":
            canvas.fill(column, margin + die_height + 1, column + 1, margin + die_height + 6, INK)
        else:
            canvas.fill(column, margin - 6, column + 1, margin - 1, INK)

    # legend
    label_scale = 2
    first_column = max(text_width(label, label_scale) for label, colour in entries[:legend_rows])
    second_column = max(text_width(label, label_scale) for label, colour in entries[legend_rows:])
    if 2 * 30 + first_column + 60 + second_column > die_width:
        label_scale = 1
        first_column = max(text_width(label, label_scale) for label, colour in entries[:legend_rows])
    top = die_height + 2 * margin + 8
    for number, (label, colour) in enumerate(entries):
        left = margin if number < legend_rows else margin + 30 + first_column + 60
        row_top = top + (number % legend_rows) * 22
        canvas.fill(left, row_top, left + 22, row_top + 14, colour)
        canvas.frame(left, row_top, left + 22, row_top + 14, DIE_EDGE)
        canvas.text(left + 30, row_top, label, label_scale, INK)

    canvas.save(png_path)
    for label, count in zip([unit[0] for unit in UNITS] + [OTHER[0]], counts):
        print(f"{label:34s} {count:7d} cells")
    print(f"{'fill and tap cells, left out':34s} {skipped:7d} cells")
    print(f"SRAM macros: {' '.join(name for name, box in sorted(macros))}")
    print(f"pins: {len(design['pins'])}")
    print(f"picture: {png_path}, {canvas.width} x {canvas.height} px")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--eco", action="store_true", help="draw the cells of the SRAM observation as a unit")
    arguments = parser.parse_args()
    if arguments.eco:
        UNITS.append(ECO_UNIT)
    try:
        masters = read_masters(arguments.lef_files)
        design = read_def(arguments.def_file)
        draw(design, masters, arguments.png_file, arguments.width)
    except (OSError, ValueError, IndexError, PictureError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
