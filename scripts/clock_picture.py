# clk registers by clock arrival, with the clock tree over them, as a PNG
# Usage: python3 scripts/clock_picture.py ARRIVALS PICTURE, with ARRIVALS from scripts/clock_picture.tcl
import math
import struct
import sys
import zlib

WIDTH = 1200
HEIGHT = 700

# 5 x 8 glyphs, one hex byte a row, bit 4 leftmost
GLYPHS = """
! 0404040400000400 " 0A0A0A0000000000 # 0A0A1F0A1F0A0A00 $ 040F140E051E0400
% 1819020408130300 & 0C12140815120D00 ' 0C04080000000000 ( 0204080808040200
) 0804020202040800 * 0004150E15040000 + 0004041F04040000 , 00000000000C0408
- 0000001F00000000 . 00000000000C0C00 / 0001020408100000 0 0E11131519110E00
1 040C040404040E00 2 0E11010204081F00 3 1F02040201110E00 4 02060A121F020200
5 1F101E0101110E00 6 0608101E11110E00 7 1F01020408080800 8 0E11110E11110E00
9 0E11110F01020C00 : 000C0C000C0C0000 ; 000C0C000C040800 < 0204081008040200
= 00001F001F000000 > 0804020102040800 ? 0E11010204000400 @ 0E11010D15150E00
A 0E1111111F111100 B 1E11111E11111E00 C 0E11101010110E00 D 1C12111111121C00
E 1F10101E10101F00 F 1F10101E10101000 G 0E11101711110F00 H 1111111F11111100
I 0E04040404040E00 J 0702020202120C00 K 1112141814121100 L 1010101010101F00
M 111B151511111100 N 1111191513111100 O 0E11111111110E00 P 1E11111E10101000
Q 0E11111115120D00 R 1E11111E14121100 S 0F10100E01011E00 T 1F04040404040400
U 1111111111110E00 V 11111111110A0400 W 1111111515150A00 X 11110A040A111100
Y 1111110A04040400 Z 1F01020408101F00 [ 0E08080808080E00 \\ 0010080402010000
] 0E02020202020E00 ^ 040A110000000000 _ 0000000000001F00 ` 0804020000000000
a 00000E010F110F00 b 1010161911111E00 c 00000E1010110E00 d 01010D1311110F00
e 00000E111F100E00 f 0609081C08080800 g 00000F11110F010E h 1010161911111100
i 04000C0404040E00 j 020006020202120C k 1010121418141200 l 0C04040404040E00
m 00001A1515111100 n 0000161911111100 o 00000E1111110E00 p 00001E11111E1010
q 00000F11110F0101 r 0000161910101000 s 00000E100E011E00 t 08081C0808090600
u 0000111111130D00 v 00001111110A0400 w 0000111115150A00 x 0000110A040A1100
y 00001111110F010E z 00001F0204081F00 { 0204040804040200 | 0404040404040400
} 0804040204040800 ~ 0000081502000000
"""

PALETTE = [
    (255, 255, 255),  # background
    (0, 0, 0),  # text, gates, buffers
    (150, 150, 150),  # tree lines
    (205, 205, 205),  # SRAM fill
    (110, 110, 110),  # SRAM and die outline
]
WHITE, BLACK, LINE, SRAM_FILL, OUTLINE = range(5)
SCALE_FIRST = len(PALETTE)
SCALE_STEPS = 256 - SCALE_FIRST

# colour scale anchors, early to late
ANCHORS = [
    (0.00, (40, 30, 110)),
    (0.20, (40, 100, 200)),
    (0.40, (30, 170, 190)),
    (0.60, (120, 200, 60)),
    (0.75, (240, 190, 40)),
    (0.90, (220, 90, 30)),
    (1.00, (150, 20, 20)),
]


def fail(message):
    print(f"clock_picture: FAIL, {message}")
    sys.exit(1)


def load_glyphs():
    words = GLYPHS.split()
    glyphs = {" ": [0] * 8}
    for character, rows in zip(words[::2], words[1::2]):
        glyphs[character] = [int(rows[i:i + 2], 16) for i in range(0, 16, 2)]
    return glyphs


def scale_colour(fraction):
    for (start, low), (end, high) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))
    return ANCHORS[-1][1]


def numbers(words, line_number):
    try:
        values = [float(word) for word in words]
    except ValueError:
        values = [math.nan]
    if not all(math.isfinite(value) for value in values):
        fail(f"line {line_number} has a field that is not a number")
    return values


def read_arrivals(path):
    die = None
    srams = []
    registers = []
    drivers = []
    cells = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line_number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "die" and len(words) == 5:
            die = numbers(words[1:], line_number)
        elif kind == "sram" and len(words) == 6:
            srams.append((words[1], numbers(words[2:], line_number)))
        elif kind == "register" and len(words) == 4:
            registers.append(numbers(words[1:], line_number))
        elif kind in ("port", "cell"):
            first = 3 if kind == "cell" else 2
            values = numbers(words[first:], line_number)
            if len(values) < 2 or len(values) % 2:
                fail(f"line {line_number} not understood: {line.strip()[:80]}")
            master = words[2] if kind == "cell" else "port"
            if not (master == "port" or master.startswith(("BUF", "ICG"))):
                fail(f"line {line_number} has a clock cell of master {master}")
            cells.append((master, values[0], values[1]))
            loads = list(zip(values[2::2], values[3::2]))
            if loads:
                drivers.append(((values[0], values[1]), loads))
        else:
            fail(f"line {line_number} not understood: {line.strip()[:80]}")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        fail(f"no die area in {path}")
    if not registers:
        fail(f"no register line in {path}")
    return die, srams, registers, drivers, cells


class Canvas:
    def __init__(self, width, height, palette):
        self.width = width
        self.height = height
        self.palette = palette
        self.pixels = bytearray(width * height)
        self.glyphs = load_glyphs()

    def point(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def box(self, left, top, right, bottom, colour):
        for y in range(max(top, 0), min(bottom, self.height - 1) + 1):
            start = y * self.width
            self.pixels[start + max(left, 0):start + min(right, self.width - 1) + 1] = \
                bytes([colour]) * (min(right, self.width - 1) - max(left, 0) + 1)

    def frame(self, left, top, right, bottom, colour):
        self.line(left, top, right, top, colour)
        self.line(left, bottom, right, bottom, colour)
        self.line(left, top, left, bottom, colour)
        self.line(right, top, right, bottom, colour)

    def line(self, x0, y0, x1, y1, colour):
        dx = abs(x1 - x0)
        dy = -abs(y1 - y0)
        step_x = 1 if x0 < x1 else -1
        step_y = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            self.point(x0, y0, colour)
            if x0 == x1 and y0 == y1:
                return
            twice = 2 * error
            if twice >= dy:
                error += dy
                x0 += step_x
            if twice <= dx:
                error += dx
                y0 += step_y

    def triangle(self, x, y, size, colour):
        for row in range(size):
            half = row // 2
            self.box(x - half, y - size // 2 + row, x + half, y - size // 2 + row, colour)

    def text_width(self, text, scale, gap=None):
        gap = scale if gap is None else gap
        return len(text) * (5 * scale + gap) - gap

    def text(self, text, x, y, scale, colour=BLACK, upward=False, gap=None):
        """Draws text from its top left corner, or reading upwards from its bottom left corner."""
        advance = 5 * scale + (scale if gap is None else gap)
        for index, character in enumerate(text):
            rows = self.glyphs.get(character, [0x1F, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1F, 0])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if not bits & (0x10 >> column):
                        continue
                    along = index * advance + column * scale
                    for i in range(scale):
                        for j in range(scale):
                            if upward:
                                self.point(x + row * scale + j, y - along - i, colour)
                            else:
                                self.point(x + along + i, y + row * scale + j, colour)

    # Neither matplotlib nor PIL comes with the EDA tools' Python, so the
    # palette image is written with zlib alone.
    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        palette = b"".join(bytes(colour) for colour in self.palette)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                          + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def round_ticks(low, high, step):
    first = -(-low // step) * step
    return [first + step * i for i in range(int((high - first) // step) + 1)]


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_picture.py ARRIVALS PICTURE")
    die, srams, registers, drivers, cells = read_arrivals(sys.argv[1])
    arrivals = [arrival for _, _, arrival in registers]
    earliest = min(arrivals)
    latest = max(arrivals)
    spread = latest - earliest
    gates = sum(1 for master, _, _ in cells if master.startswith("ICG"))
    buffers = sum(1 for master, _, _ in cells if master.startswith("BUF"))

    canvas = Canvas(WIDTH, HEIGHT, PALETTE + [scale_colour(i / (SCALE_STEPS - 1)) for i in range(SCALE_STEPS)])

    # die to pixels
    die_left, die_bottom, die_right, die_top = die
    left, top = 56, 52
    pixels_per_um = min(1040 / (die_right - die_left), 520 / (die_top - die_bottom))
    right = left + round((die_right - die_left) * pixels_per_um)
    bottom = top + round((die_top - die_bottom) * pixels_per_um)

    def place(x, y):
        return (left + round((x - die_left) * pixels_per_um), bottom - round((y - die_bottom) * pixels_per_um))

    def scale_index(arrival):
        fraction = (arrival - earliest) / spread if spread > 0 else 0.0
        return SCALE_FIRST + round(fraction * (SCALE_STEPS - 1))

    # title
    title = f"clk arrival at SS after extraction: min {earliest:.1f} ps, max {latest:.1f} ps, spread {spread:.1f} ps"
    canvas.text(title, (WIDTH - canvas.text_width(title, 2)) // 2, 14, 2)

    # die, SRAM boxes
    canvas.frame(left, top, right, bottom, OUTLINE)
    for name, (x0, y0, x1, y1) in srams:
        (box_left, box_bottom), (box_right, box_top) = place(x0, y0), place(x1, y1)
        canvas.box(box_left, box_top, box_right, box_bottom, SRAM_FILL)
        canvas.frame(box_left, box_top, box_right, box_bottom, OUTLINE)

    # registers, latest on top
    for x, y, arrival in sorted(registers, key=lambda register: register[2]):
        column, row = place(x, y)
        canvas.box(column - 1, row - 1, column + 1, row + 1, scale_index(arrival))

    # tree connections
    for driver, loads in drivers:
        start = place(*driver)
        for load in loads:
            canvas.line(*start, *place(*load), LINE)

    # buffers, then gates
    for master, x, y in cells:
        if master.startswith("BUF"):
            column, row = place(x, y)
            canvas.frame(column - 2, row - 2, column + 2, row + 2, BLACK)
    # A white rim keeps the gates of a dense group apart.
    for master, x, y in cells:
        if master.startswith("ICG"):
            canvas.triangle(*place(x, y), 11, WHITE)
            canvas.triangle(*place(x, y), 7, BLACK)
    for master, x, y in cells:
        if master == "port":
            column, row = place(x, y)
            canvas.box(column - 3, row - 3, column + 3, row + 3, BLACK)
            canvas.text("clk", column + 8, row + 8, 2)

    # SRAM names, read upwards
    # A leaf name that every macro shares (u_macro in the wrappers) goes to the
    # legend, because the full names are as long as the 256x64 boxes are tall.
    leaves = {name.rpartition("/")[2] for name, _ in srams}
    common = "/" + leaves.pop() if len(srams) > 1 and len(leaves) == 1 and "/" in srams[0][0] else ""
    for name, (x0, y0, x1, y1) in srams:
        (box_left, box_bottom), (box_right, box_top) = place(x0, y0), place(x1, y1)
        label = name[:len(name) - len(common)]
        room = box_bottom - box_top - 12
        scale, gap = next(((scale, gap) for scale, gap in ((2, 2), (2, 1)) if canvas.text_width(label, scale, gap) <= room), (1, 1))
        length = canvas.text_width(label, scale, gap)
        canvas.text(label, (box_left + box_right) // 2 - 4 * scale, (box_top + box_bottom + length) // 2, scale, upward=True, gap=gap)

    # axes in um
    for tick in round_ticks(die_left, die_right, 50):
        column, _ = place(tick, die_bottom)
        canvas.line(column, bottom, column, bottom + 4, OUTLINE)
        label = f"{tick:g}"
        canvas.text(label, column - canvas.text_width(label, 2) // 2, bottom + 8, 2)
    for tick in round_ticks(die_bottom, die_top, 50):
        _, row = place(die_left, tick)
        canvas.line(left - 4, row, left, row, OUTLINE)
        label = f"{tick:g}"
        canvas.text(label, left - 8 - canvas.text_width(label, 2), row - 7, 2)
    canvas.text("um", right - canvas.text_width("um", 2), bottom + 30, 2)

    # colour bar
    bar_left, bar_right = right + 32, right + 50
    for row in range(top, bottom + 1):
        canvas.box(bar_left, row, bar_right, row, scale_index(latest - (row - top) / (bottom - top) * spread))
    canvas.frame(bar_left, top, bar_right, bottom, OUTLINE)
    for tick in round_ticks(earliest, latest, 20):
        row = top + round((latest - tick) / spread * (bottom - top)) if spread > 0 else bottom
        canvas.line(bar_right, row, bar_right + 4, row, OUTLINE)
        canvas.text(f"{tick:g}", bar_right + 8, row - 7, 2)
    canvas.text("ps", bar_left, top - 20, 2)

    # legend
    legend_top = bottom + 52
    canvas.triangle(left + 6, legend_top + 7, 9, BLACK)
    canvas.text(f"clock gate, ICG ({gates})", left + 20, legend_top, 2)
    canvas.frame(left + 324, legend_top + 4, left + 330, legend_top + 10, BLACK)
    canvas.text(f"clock buffer ({buffers})", left + 340, legend_top, 2)
    canvas.line(left + 618, legend_top + 7, left + 648, legend_top + 7, LINE)
    canvas.text("driver to clock cell", left + 656, legend_top, 2)
    canvas.box(left, legend_top + 28, left + 12, legend_top + 40, SCALE_FIRST + SCALE_STEPS // 2)
    canvas.text(f"clk register ({len(registers)}), colour by arrival", left + 20, legend_top + 28, 2)
    canvas.box(left + 618, legend_top + 28, left + 648, legend_top + 40, SRAM_FILL)
    canvas.frame(left + 618, legend_top + 28, left + 648, legend_top + 40, OUTLINE)
    canvas.text(f"SRAM{' (name' + common + ')' if common else ''}", left + 656, legend_top + 28, 2)

    try:
        canvas.write_png(sys.argv[2])
    except OSError as error:
        fail(f"cannot write {sys.argv[2]}: {error.strerror}")
    print(f"clock_picture: {len(registers)} clk registers, arrival {earliest:.1f} to {latest:.1f} ps, "
          f"spread {spread:.1f} ps, {gates} clock gates, {buffers} buffers, written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
