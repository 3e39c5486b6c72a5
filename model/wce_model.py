from dataclasses import dataclass

BT3 = (
    (4, 0, -5, 0, 1, 0),
    (0, -4, -4, 1, 1, 0),
    (0, 4, -4, -1, 1, 0),
    (0, -2, -1, 2, 1, 0),
    (0, 2, -1, -2, 1, 0),
    (0, 4, 0, -5, 0, 1),
)
AT3 = (
    (1, 1, 1, 1, 1, 0),
    (0, 1, -1, 2, -2, 0),
    (0, 1, 1, 4, 4, 0),
    (0, 1, -1, 8, -8, 1),
)
BT5 = (
    (1, 0, -5, 0, 4, 0),
    (0, 1, 1, -4, -4, 0),
    (0, 1, -1, -4, 4, 0),
    (0, 1, 2, -1, -2, 0),
    (0, 1, -2, -1, 2, 0),
    (0, 1, 0, -5, 0, 4),
)
AT5 = (
    (1, 1, 1, 2, 2, 0),
    (0, 1, -1, 1, -1, 1),
)

ID, CTRL, STATUS = 0x00, 0x01, 0x02
PASS_SHAPE, PASS_TILES, PASS_MODE, PASS_CLAMP, BIN_SHIFT = 0x04, 0x05, 0x06, 0x07, 0x08
FIELD_MASKS = {
    PASS_SHAPE: 0x1FFF,
    PASS_TILES: 0xFFFFF,
    PASS_MODE: 0x1011F01,
    PASS_CLAMP: 0xFFFF,
    BIN_SHIFT: 0xFFFFFFFF,
    BIN_SHIFT + 1: 0xFFFFFFFF,
    BIN_SHIFT + 2: 0xFFFFFFFF,
    BIN_SHIFT + 3: 0xFFFFFFFF,
    BIN_SHIFT + 4: 0xFFFF,
}
KERNEL5_BIT = 1 << 24

KERNELS, SCALES = 0, 1
SLOTS, SLOT_WORDS, KERNEL_BYTES = 24, 10, 36


@dataclass
class PassConfig:
    cin: int
    cout: int
    tiles: int
    half: int = 0
    scale_base: int = 0
    relu: bool = False
    kernel5: bool = False
    clamp_lo: int = -128
    clamp_hi: int = 127
    bin_shifts: tuple = (0,) * 36


@dataclass
class Slot:
    scales: tuple
    channel_scale: int
    bias: int
    shift: int


# arithmetic

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def field(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def transpose(matrix):
    return [list(column) for column in zip(*matrix)]


def product(left, right):
    return [[sum(a * b for a, b in zip(row, column)) for column in zip(*right)] for row in left]


def sandwich(matrix, square):
    return product(product(matrix, square), transpose(matrix))


def input_transform(tile, kernel5=False):
    return sandwich(BT5 if kernel5 else BT3, tile)


def requantize(transformed, shifts):
    return [sat(rnd(transformed[b // 6][b % 6], shifts[b]), 8) for b in range(36)]


def accumulate(sums, values, kernel):
    return [wrap(total + value * weight, 24) for total, value, weight in zip(sums, values, kernel)]


def rescale(sums, scales):
    return [sat(rnd(total * scale, 14), 16) for total, scale in zip(sums, scales)]


def output_transform(rescaled, kernel5=False):
    square = [rescaled[6 * i:6 * i + 6] for i in range(6)]
    return sandwich(AT5 if kernel5 else AT3, square)


def channel_value(y, slot, config):
    z = sat(y + slot.bias, 25)
    q = rnd(z * slot.channel_scale, slot.shift)
    if config.relu and q < 0:
        q = 0
    return min(max(q, config.clamp_lo), config.clamp_hi)


def channel_stage(outputs, slot, config):
    return [[channel_value(y, slot, config) for y in row] for row in outputs]


def output_tile(tiles, kernels, slot, config):
    sums = [0] * 36
    for tile, kernel in zip(tiles, kernels):
        values = requantize(input_transform(tile, config.kernel5), config.bin_shifts)
        sums = accumulate(sums, values, kernel)
    outputs = output_transform(rescale(sums, slot.scales), config.kernel5)
    return channel_stage(outputs, slot, config)


# stream formats

def tile_beats(tile, last=False):
    assert all(-128 <= value <= 127 for row in tile for value in row)
    beats = []
    for j in range(3):
        data = 0
        for q in range(2):
            for c in range(6):
                data |= (tile[2 * j + q][c] & 0xFF) << (8 * (6 * q + c))
        beats.append((data, last and j == 2))
    return beats


def tile_from_beats(datas):
    return [[field(datas[r // 2], 8 * (6 * (r % 2) + c), 8, True) for c in range(6)] for r in range(6)]


def result_beats(output, kernel5=False):
    if kernel5:
        data = sum((output[r][c] & 0xFF) << (8 * (2 * r + c)) for r in range(2) for c in range(2))
        return [(data, True)]
    beats = []
    for j in range(2):
        data = sum((output[2 * j + q][c] & 0xFF) << (8 * (4 * q + c)) for q in range(2) for c in range(4))
        beats.append((data, j == 1))
    return beats


def output_from_beats(datas, kernel5=False):
    if kernel5:
        return [[field(datas[0], 8 * (2 * r + c), 8, True) for c in range(2)] for r in range(2)]
    return [[field(datas[r // 2], 8 * (4 * (r % 2) + c), 8, True) for c in range(4)] for r in range(4)]


# load formats

def load_header(target, half=0, slot=0, first=0):
    return target | half << 8 | slot << 16 | first << 24


def kernel_burst(half, first, kernels, header_extra=0, padding=b""):
    assert all(-128 <= weight <= 127 for kernel in kernels for weight in kernel)
    stream = bytes(weight & 0xFF for kernel in kernels for weight in kernel)
    stream += padding[:-len(stream) % 8]
    beats = [load_header(KERNELS, half=half, first=first) | header_extra]
    beats += [int.from_bytes(stream[i:i + 8], "little") for i in range(0, len(stream), 8)]
    return [(data, n == len(beats) - 1) for n, data in enumerate(beats)]


def slot_words(slot):
    words = [sum((slot.scales[4 * w + q] & 0xFFFF) << (16 * q) for q in range(4)) for w in range(9)]
    words.append(slot.channel_scale | (slot.bias & 0xFFFFFF) << 16 | slot.shift << 40)
    return words


def slot_from_words(words):
    scales = tuple(field(words[b // 4], 16 * (b % 4), 16, True) for b in range(36))
    return Slot(scales, field(words[9], 0, 16), field(words[9], 16, 24, True), field(words[9], 40, 5))


def scale_burst(slot, words, first=0, header_extra=0):
    beats = [load_header(SCALES, slot=slot, first=first) | header_extra] + list(words)
    return [(data, n == len(beats) - 1) for n, data in enumerate(beats)]


def kernel_words(kernel):
    return {(group, side): sum((kernel[12 * group + 6 * side + q] & 0xFF) << (8 * q) for q in range(6))
            for group in range(3) for side in range(2)}


def scale_address(slot, word):
    return 9 * slot + word if word < 9 else 216 + slot


# registers

def register_writes(config):
    shifts = list(config.bin_shifts) + [0] * 4
    writes = [
        (PASS_SHAPE, config.cin | config.cout << 8),
        (PASS_TILES, config.tiles),
        (PASS_MODE, config.half | config.scale_base << 8 | config.relu << 16 | config.kernel5 << 24),
        (PASS_CLAMP, (config.clamp_lo & 0xFF) | (config.clamp_hi & 0xFF) << 8),
    ]
    for n in range(5):
        writes.append((BIN_SHIFT + n, sum(shifts[8 * n + q] << (4 * q) for q in range(8))))
    return writes


def config_from_registers(registers):
    mode = registers[PASS_MODE]
    shifts = [field(registers[BIN_SHIFT + b // 8], 4 * (b % 8), 4) for b in range(36)]
    return PassConfig(
        cin=field(registers[PASS_SHAPE], 0, 8),
        cout=field(registers[PASS_SHAPE], 8, 5),
        tiles=field(registers[PASS_TILES], 0, 20),
        half=field(mode, 0, 1),
        scale_base=field(mode, 8, 5),
        relu=bool(field(mode, 16, 1)),
        kernel5=bool(field(mode, 24, 1)),
        clamp_lo=field(registers[PASS_CLAMP], 0, 8, True),
        clamp_hi=field(registers[PASS_CLAMP], 8, 8, True),
        bin_shifts=tuple(shifts),
    )


def config_valid(config):
    return (1 <= config.cin <= 128 and 1 <= config.cout <= 24 and config.cin * config.cout <= 128
            and config.scale_base + config.cout <= SLOTS and config.tiles >= 1)


class Engine:
    def __init__(self, revision="base"):
        self.revision = revision
        self.weights = {}
        self.scale_memory = {}
        self.registers = {}
        self.config = None
        self.header = None
        self.payload = []
        self.load_error = self.frame_error = self.config_error = False

    # load port

    def load_beat(self, data, last):
        if self.header is None:
            self.header, self.payload = data, []
        else:
            self.payload.append(data)
        if last:
            self.load_burst(self.header, self.payload)
            self.header = None

    def load_burst(self, header, payload):
        target, half, slot, first = field(header, 0, 2), field(header, 8, 1), field(header, 16, 5), field(header, 24, 7)
        if target == KERNELS:
            stream = b"".join(word.to_bytes(8, "little") for word in payload)
            for n in range(len(stream) // KERNEL_BYTES):
                kernel = [wrap(weight, 8) for weight in stream[KERNEL_BYTES * n:KERNEL_BYTES * (n + 1)]]
                self.write_kernel(half, first + n, kernel)
        elif target == SCALES and slot < SLOTS:
            for n, word in enumerate(payload):
                self.write_slot_word(slot, first + n, word)
        elif payload:
            self.load_error = True

    def write_kernel(self, half, index, kernel):
        if index > 127:
            self.load_error = True
            return
        for (group, side), word in kernel_words(kernel).items():
            self.weights[group, side, half * 128 + index] = word

    def write_slot_word(self, slot, word, data):
        if word >= SLOT_WORDS:
            self.load_error = True
            return
        self.scale_memory[scale_address(slot, word)] = data

    def read_kernel(self, half, index):
        kernel = []
        for group in range(3):
            address = half * 128 + index
            word = self.weights[group, 0, address] | self.weights[group, 1, address] << 48
            kernel += [field(word, 8 * q, 8, True) for q in range(12)]
        return kernel

    def read_slot(self, slot):
        return slot_from_words([self.scale_memory[scale_address(slot, word)] for word in range(SLOT_WORDS)])

    # register port

    def write_register(self, address, data):
        if address == CTRL and data & 1:
            self.commit()
        elif address in FIELD_MASKS:
            mask = FIELD_MASKS[address]
            if address == PASS_MODE and self.revision == "base":
                mask &= ~KERNEL5_BIT
            self.registers[address] = data & mask

    def read_register(self, address):
        if address == ID:
            return 0x5743 << 16 | (2 if self.revision == "k5" else 1)
        if address == STATUS:
            half = self.config.half if self.config else 0
            return self.frame_error << 3 | self.load_error << 4 | self.config_error << 5 | half << 8
        return self.registers.get(address, 0)

    def commit(self):
        config = config_from_registers(self.registers)
        self.config_error = not config_valid(config)
        if not self.config_error:
            self.config = config

    # pass

    def run_pass(self, beats):
        config = self.config
        self.load_error = self.frame_error = False
        assert len(beats) == 3 * config.tiles * config.cout * config.cin
        results = []
        stream = iter(beats)
        for _ in range(config.tiles):
            for co in range(config.cout):
                tiles = []
                for ci in range(config.cin):
                    channel = [next(stream) for _ in range(3)]
                    if [last for _, last in channel] != [False, False, ci == config.cin - 1]:
                        self.frame_error = True
                    tiles.append(tile_from_beats([data for data, _ in channel]))
                kernels = [self.read_kernel(config.half, co * config.cin + ci) for ci in range(config.cin)]
                slot = self.read_slot(config.scale_base + co)
                results += result_beats(output_tile(tiles, kernels, slot, config), config.kernel5)
        return results
