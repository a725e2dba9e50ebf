import math
from dataclasses import dataclass, field

# SIZES
CHANNELS = 64
BEAMS = 128
SECTORS = 8
SUBARRAYS = 8
WEIGHT_BANKS = 8
MAX_DELAY = 14
HISTORY_DEPTH = MAX_DELAY + 1

# PRODUCTS
CORE_CLOCK = 102_400_000
LANE_RATE = 12_500


@dataclass(frozen=True)
class Product:
    name: str
    lanes: int
    reset_pitch_fs: int                     # PITCH_FS after reset

    @property
    def sample_rate(self):
        return LANE_RATE * self.lanes

    @property
    def period_cycles(self):
        return CORE_CLOCK // self.sample_rate

    @property
    def groups(self):
        return BEAMS // self.lanes

    @property
    def banks_per_lane(self):
        return WEIGHT_BANKS // self.lanes

    @property
    def groups_per_bank(self):
        return self.groups // self.banks_per_lane

    @property
    def set_slots(self):
        return self.period_cycles // self.banks_per_lane


PATINA = Product("patina", lanes=2, reset_pitch_fs=1500)
PATINA_X4 = Product("patina_x4", lanes=4, reset_pitch_fs=3000)
PRODUCTS = {product.lanes: product for product in (PATINA, PATINA_X4)}

# CORDIC CONSTANTS
TURN = 1 << 20
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * TURN) for i in range(16)]
CORDIC_GAIN = 39797

# REGISTER ADDRESSES
CONTROL = 0x01
ROLL = 0x05
SOUND_SPEED = 0x06
SWATH_START = 0x07
SWATH_STEP = 0x08
PITCH_F0 = 0x09
PITCH_FS = 0x0A
TAPER = 0x40


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic16(theta, atan=ATAN):
    z = (theta & 0xFFFF) << 4
    if z >= TURN // 2:
        z -= TURN

    # fold into the right half plane
    flip = False
    if z > TURN // 4:
        z -= TURN // 2
        flip = True
    elif z < -TURN // 4:
        z += TURN // 2
        flip = True

    x = CORDIC_GAIN
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - atan[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + atan[i]
    if flip:
        x = -x
        y = -y
    return sat16((x + 1) >> 1), sat16((y + 1) >> 1)


@dataclass
class Settings:
    roll: int = 0x0000
    sound_speed: int = 1500
    swath_start: int = 0xD555
    swath_step: int = 171
    pitch_f0: int = 750
    pitch_fs: int = None                    # None takes the product's reset value
    out_shift: int = 0
    taper: list = field(default_factory=lambda: [0xFFFF] * CHANNELS)
    product: Product = PATINA

    def __post_init__(self):
        if self.pitch_fs is None:
            self.pitch_fs = self.product.reset_pitch_fs

    def register_writes(self):
        writes = [
            (CONTROL, self.out_shift & 0x1F),
            (ROLL, self.roll & 0xFFFF),
            (SOUND_SPEED, self.sound_speed & 0xFFFF),
            (SWATH_START, self.swath_start & 0xFFFF),
            (SWATH_STEP, self.swath_step & 0xFFFF),
            (PITCH_F0, self.pitch_f0 & 0xFFFF),
            (PITCH_FS, self.pitch_fs & 0xFFFF),
        ]
        writes += [(TAPER + c, self.taper[c] & 0xFFFF) for c in range(CHANNELS)]
        return writes


FIELDS = {
    ROLL: "roll",
    SOUND_SPEED: "sound_speed",
    SWATH_START: "swath_start",
    SWATH_STEP: "swath_step",
    PITCH_F0: "pitch_f0",
    PITCH_FS: "pitch_fs",
}


def after_writes(product, writes):
    """Return the registers of a product after reset and the given host writes."""
    settings = Settings(product=product)
    for address, data in writes:
        if address == CONTROL:
            settings.out_shift = data & 0x1F
        elif address in FIELDS:
            setattr(settings, FIELDS[address], data & 0xFFFF)
        elif TAPER <= address < TAPER + CHANNELS:
            settings.taper[address - TAPER] = data & 0xFFFF
        else:
            raise ValueError(f"address {address:#04x} holds no parameter")
    return settings


# SCALE FACTORS
def reciprocal(sound_speed):
    return (1 << 30) // max(sound_speed & 0xFFFF, 16)


def phase_scale(settings):
    recip = reciprocal(settings.sound_speed)
    return min(((settings.pitch_f0 & 0xFFFF) * recip) >> 14, (1 << 24) - 1)


def delay_scale(settings):
    recip = reciprocal(settings.sound_speed)
    return min(((settings.pitch_fs & 0xFFFF) * recip) >> 18, (1 << 24) - 1)


# ANGLES
def beam_angle(settings, beam):
    start = signed(settings.swath_start, 16)
    step = signed(settings.swath_step, 16)
    roll = signed(settings.roll, 16)
    return (start + beam * step - roll) & 0xFFFF


def sector_angle(settings, sector):
    start = signed(settings.swath_start, 16)
    step = signed(settings.swath_step, 16)
    roll = signed(settings.roll, 16)
    return (start + (((32 * sector + 15) * step) >> 1) - roll) & 0xFFFF


# DELAYS
def raw_delays(settings, sector):
    k2 = delay_scale(settings)
    sine = cordic16(sector_angle(settings, sector))[1]
    return [(8 * a * k2 * sine + (1 << 30)) >> 31 for a in range(SUBARRAYS)]


def delay_table(settings):
    table = []
    for s in range(SECTORS):
        raw = raw_delays(settings, s)
        lowest = min(raw)
        table.append([min(value - lowest, MAX_DELAY) for value in raw])
    return table


# WEIGHTS
def beam_phase_step(settings, beam):
    k1 = phase_scale(settings)
    sine = cordic16(beam_angle(settings, beam))[1]
    return ((k1 * sine) >> 7) % (1 << 24)


def weight_angle(phase_step, channel):
    phase = (channel * phase_step) % (1 << 24)
    return ((phase + 128) >> 8) % (1 << 16)


def weight(cosine, sine, taper):
    return (sat16((cosine * taper + (1 << 15)) >> 16),
            sat16((-sine * taper + (1 << 15)) >> 16))


def weight_location(beam, channel, product=PATINA):
    group = beam // product.lanes
    lane = beam % product.lanes
    bank = group // product.groups_per_bank
    address = CHANNELS * (group % product.groups_per_bank) + channel
    return lane, bank, address


def weight_table(settings):
    table = []
    for b in range(BEAMS):
        phase_step = beam_phase_step(settings, b)
        row = []
        for c in range(CHANNELS):
            cosine, sine = cordic16(weight_angle(phase_step, c))
            row.append(weight(cosine, sine, settings.taper[c] & 0xFFFF))
        table.append(row)
    return table


# DATAPATH
def beam_sum(samples, weights):
    real = 0
    imag = 0
    for (x_i, x_q), (w_i, w_q) in zip(samples, weights):
        real += x_i * w_i - x_q * w_q
        imag += x_i * w_q + x_q * w_i
    return real, imag


def scale(accumulator, out_shift):
    shift = out_shift & 0x1F
    bias = 1 << (shift - 1) if shift > 0 else 0
    return sat16((accumulator + bias) >> shift)


def period_output(history, period, weights, delays, out_shift):
    """Return the 256 output words of one period as signed integers.

    history maps a period number to its 64 (I, Q) samples and must hold
    periods period - 14 to period.
    """
    words = []
    for b in range(BEAMS):
        sector = b // 16
        samples = []
        for c in range(CHANNELS):
            delay = delays[sector][c // 8]
            if not 0 <= delay <= MAX_DELAY:
                raise ValueError(f"delay {delay} out of range")
            samples.append(history[period - delay][c])
        real, imag = beam_sum(samples, weights[b])
        words.append(scale(real, out_shift))
        words.append(scale(imag, out_shift))
    return words


class Beamformer:
    def __init__(self, settings):
        self.settings = settings
        self.weights = weight_table(settings)
        self.delays = delay_table(settings)
        self.history = {}

    def push(self, period, samples):
        """Store one period of input and return its 256 output words.

        Until the history holds 15 periods the output is None.
        """
        self.history[period] = list(samples)
        self.history.pop(period - HISTORY_DEPTH, None)
        if any(period - d not in self.history for d in range(HISTORY_DEPTH)):
            return None
        return period_output(self.history, period, self.weights, self.delays,
                             self.settings.out_shift)


# CHECK INPUT
def check_sample(channel, period):
    i = (37 * channel + 11 * period) % 4096 - 2048
    q = (53 * channel + 7 * period + 5) % 4096 - 2048
    return i, q


def check_input(period):
    return [check_sample(c, period) for c in range(CHANNELS)]
