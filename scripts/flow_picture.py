"""Placement picture of a routed nextpnr design, colored by top-level instance, as a small PNG."""
import collections
import re
import struct
import zlib

TILE = 4
SLICE_COLUMN = {"A": 0, "B": 1, "C": 2, "D": 3}
SLICE_ROW = {"K0": 0, "K1": 1, "FF0": 2, "FF1": 3}
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 200, 210),
    (240, 50, 230), (170, 190, 20), (200, 120, 120), (0, 128, 128), (150, 110, 220), (154, 99, 36),
    (128, 0, 0), (80, 160, 120), (128, 128, 0), (0, 0, 128),
]
OTHER = (150, 150, 150)
EMPTY = (246, 246, 246)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 3 x 5 glyphs, one row per digit string, bit 2 is the left column.
GLYPHS = {
    "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647", "F": "74644", "G": "34553",
    "H": "55755", "I": "72227", "J": "11153", "K": "55655", "L": "44447", "M": "57755", "N": "57775",
    "O": "25552", "P": "65644", "Q": "25573", "R": "65655", "S": "34216", "T": "72222", "U": "55557",
    "V": "55552", "W": "55775", "X": "55255", "Y": "55222", "Z": "71247", "0": "75557", "1": "26222",
    "2": "61247", "3": "61216", "4": "55711", "5": "74616", "6": "34656", "7": "71222", "8": "75757",
    "9": "75711", "_": "00007", "(": "24442", ")": "42224", ".": "00002", "[": "64446", "]": "31113",
    " ": "00000", "-": "00700", "/": "11244",
}


def instance_of(name, attributes):
    # Flattened cell names start with the top-level instance, followed by a dot.
    hdlname = attributes.get("hdlname", "")
    if hdlname and " " in hdlname:
        return hdlname.split(" ")[0]
    match = re.match(r"^\\?([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)\.", name)
    return match.group(1) if match else "(top level)"


def placed_cells(routed):
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise SystemExit("routed design must hold exactly one module")
    cells = []
    for name, cell in next(iter(modules.values()))["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\S+)", bel)
        if not match:
            raise SystemExit(f"unparsed BEL {bel!r} of {name}")
        cells.append((int(match.group(1)), int(match.group(2)), match.group(3), instance_of(name, cell["attributes"])))
    if not cells:
        raise SystemExit("routed design has no placed cells")
    return cells


def text(canvas, x, y, string, scale, color):
    for character in string.upper():
        glyph = GLYPHS.get(character, GLYPHS["-"])
        for row, digit in enumerate(glyph):
            bits = int(digit, 8)
            for column in range(3):
                if bits & (4 >> column):
                    for dy in range(scale):
                        for dx in range(scale):
                            canvas.set(x + column * scale + dx, y + row * scale + dy, color)
        x += 4 * scale


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def set(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = color

    def box(self, x, y, width, height, color):
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.set(column, row, color)

    def png(self):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def draw(routed, path):
    cells = placed_cells(routed)
    counts = collections.Counter(instance for _, _, _, instance in cells)
    ranked = [name for name, _ in counts.most_common()]
    colors = {name: PALETTE[i] if i < len(PALETTE) else OTHER for i, name in enumerate(ranked)}
    columns = max(x for x, _, _, _ in cells) + 1
    rows = max(y for _, y, _, _ in cells) + 1
    legend_width = 200
    canvas = Canvas(columns * TILE + legend_width, max(rows * TILE, 12 * min(len(ranked), 17) + 8))
    canvas.box(0, 0, columns * TILE, rows * TILE, EMPTY)

    # CELLS
    for x, y, bel, instance in cells:
        match = re.match(r"SLICE([A-D])\.(K0|K1|FF0|FF1)$", bel)
        if match:
            canvas.set(x * TILE + SLICE_COLUMN[match.group(1)], y * TILE + SLICE_ROW[match.group(2)], colors[instance])
        else:
            canvas.box(x * TILE, y * TILE, TILE, TILE, colors[instance])

    # LEGEND
    left = columns * TILE + 8
    for i, name in enumerate(ranked[:16]):
        canvas.box(left, 6 + 12 * i, 8, 8, colors[name])
        text(canvas, left + 12, 6 + 12 * i - 1, f"{name} {counts[name]}"[:22], 2, INK)
    if len(ranked) > 16:
        canvas.box(left, 6 + 12 * 16, 8, 8, OTHER)
        text(canvas, left + 12, 6 + 12 * 16 - 1, f"{len(ranked) - 16} more", 2, INK)
    data = canvas.png()
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data), [(name, counts[name], colors[name]) for name in ranked]
