# adccal reference model

from collections import namedtuple

BITS = 14
SLICES = 4
LANES = 4
MAX_BINS = 4
ENTRIES_PER_FRAME = 16
SLOTS_PER_FRAME = 8
BANK_WORDS = 128
IMAGE_WORDS = 256
LANE_TRIM_WORDS = 64

PRBS_SEED = 0x0BADF00D
PRBS_MASK = (1 << 31) - 1
PRBS_WORD_BITS = 56

Sample = namedtuple("Sample", "slice dec dith p0 p1 bins v y r")
Feed = namedtuple("Feed", "slice residue bins signs")
StreamResult = namedtuple("StreamResult", "first_cycle samples dout feed")
WindowResult = namedtuple("WindowResult", "banks staged_image lane_trim_words")


# number helpers

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


# dither PRBS

def prbs_seed(lane_id):
    return (PRBS_SEED ^ (lane_id << 24)) & PRBS_MASK


class Prbs:
    def __init__(self, lane_id):
        self.state = prbs_seed(lane_id)

    def bit(self):
        new = ((self.state >> 30) ^ (self.state >> 27)) & 1
        self.state = ((self.state << 1) | new) & PRBS_MASK
        return new

    def word(self):
        value = 0
        for position in range(PRBS_WORD_BITS):
            value |= self.bit() << position
        return value


def prbs_words(lane_id, count):
    generator = Prbs(lane_id)
    return [generator.word() for _ in range(count)]


# slice mapping

def lane_of_slice(slice_index):
    return (slice_index % 8) // 2


def position_of_slice(slice_index):
    return (slice_index % 2) + 2 * (slice_index // 8)


def slice_of_position(lane, position):
    return 2 * lane + (position % 2) + 8 * (position // 2)


# corrector

def bins(dec, p0, p1, num_bins):
    if num_bins not in (2, 3, 4):
        raise ValueError("NUM_BINS must be 2, 3 or 4")
    history = [(dec >> i) & 1 for i in range(BITS)] + [p0 & 1, p1 & 1]
    result = []
    for j in range(BITS):
        recent = history[j + 1]
        older = history[j + 2]
        if num_bins == 4:
            result.append(2 * recent + older)
        elif num_bins == 3:
            result.append(recent + older)
        else:
            result.append(recent)
    return result


def pack_bins(bin_list):
    word = 0
    for j, value in enumerate(bin_list):
        word |= value << (2 * j)
    return word


def value(dec, dith, bin_list, slice_trims, trim_en=True):
    total = 0
    for j in range(BITS):
        if (dec >> j) & 1:
            trim = slice_trims[j][bin_list[j]] if trim_en else 0
            total += 4 * (1 << j) + trim
        total -= (2 * ((dith >> j) & 1) - 1) * 8
    return total


def output(v):
    # Python's // floors, which is what the specification asks for
    return clamp((v + 2) // 4, 0, (1 << BITS) - 1)


def residue(v):
    return clamp(v - 32768, -32768, 32767)


def correct(dec, dith, p0, p1, slice_trims, num_bins, trim_en=True,
            slice_index=0):
    bin_list = bins(dec, p0, p1, num_bins)
    v = value(dec, dith, bin_list, slice_trims, trim_en)
    return Sample(slice_index, dec, dith, p0, p1, pack_bins(bin_list), v,
                  output(v), residue(v))


# trims and image words

def zero_trims():
    return [[[0] * MAX_BINS for _ in range(BITS)] for _ in range(SLICES)]


def pack_trim_word(bin_trims):
    word = 0
    for b in range(MAX_BINS):
        trim = bin_trims[b] if b < len(bin_trims) else 0
        word |= to_unsigned(trim, 8) << (8 * b)
    return word


def unpack_trim_word(word):
    return [to_signed(field(word, b, 8), 8) for b in range(MAX_BINS)]


def trim_address(slice_index, bit):
    return (slice_index << 4) | bit


def lane_trim_words(trims):
    words = [0] * LANE_TRIM_WORDS
    for s in range(SLICES):
        for j in range(BITS):
            words[trim_address(s, j)] = pack_trim_word(trims[s][j])
    return words


def trims_from_words(words):
    trims = zero_trims()
    for s in range(SLICES):
        for j in range(BITS):
            trims[s][j] = unpack_trim_word(words[trim_address(s, j)])
    return trims


def image_address(lane, slice_index, bit):
    return (lane << 6) | (slice_index << 4) | bit


def pack_image_word(image_trims):
    word = 0
    for b in range(MAX_BINS):
        word |= to_unsigned(image_trims[b], 12) << (12 * b)
    return word


def unpack_image_word(word):
    return [to_signed(field(word, b, 12), 12) for b in range(MAX_BINS)]


def lane_trim_from_image(image_trim):
    return to_signed(to_unsigned(image_trim, 12) >> 4, 8)


def lane_trims_from_image(image, lane):
    trims = zero_trims()
    for s in range(SLICES):
        for j in range(BITS):
            image_trims = unpack_image_word(image[image_address(lane, s, j)])
            trims[s][j] = [lane_trim_from_image(t) for t in image_trims]
    return trims


def lane_trim_words_from_image(image, lane):
    return lane_trim_words(lane_trims_from_image(image, lane))


# estimator feed

def feed_sample_index(slot):
    return 9 * slot


def feed_word(sample):
    return Feed(sample.slice, sample.r, sample.bins, sample.dith)


def pack_feed(feed):
    return ((feed.slice << 60) | (to_unsigned(feed.residue, 16) << 44)
            | (feed.bins << 16) | feed.signs)


def unpack_feed(word):
    return Feed((word >> 60) & 3, to_signed(word >> 44, 16),
                (word >> 16) & ((1 << 28) - 1), word & ((1 << BITS) - 1))


# output word

def pack_dout(outputs):
    if len(outputs) != 8:
        raise ValueError("a dout word holds exactly 8 samples")
    word = 0
    for i, y in enumerate(outputs):
        word |= y << (BITS * i)
    return word


def unpack_dout(word):
    return [field(word, i, BITS) for i in range(8)]


# lane

def entry_word(samples):
    if isinstance(samples, int):
        return samples
    word = 0
    for position, sample in enumerate(samples):
        word |= (sample & ((1 << BITS) - 1)) << (BITS * position)
    return word


class Lane:
    """Corrector state of one lane from the moment it starts running.

    previous is the decision word of the entry written before the first one
    that the lane reads, or 0 where that entry is the first written after the
    buffer's reset and so has none before it.
    """

    def __init__(self, lane, trims, num_bins, trim_en=True, previous=0):
        self.lane = lane
        self.trims = trims
        self.num_bins = num_bins
        self.trim_en = trim_en
        self.start(previous)

    def start(self, previous=0):
        previous = entry_word(previous)
        self.history = []
        for position in range(SLICES):
            d = field(previous, position, BITS)
            self.history.append((d & 1, (d >> 1) & 1))

    def read_entry(self, dec, dith):
        dec = entry_word(dec)
        dith = entry_word(dith)
        samples = []
        for position in range(SLICES):
            d = field(dec, position, BITS)
            a = field(dith, position, BITS)
            p0, p1 = self.history[position]
            samples.append(correct(d, a, p0, p1, self.trims[position],
                                   self.num_bins, self.trim_en, position))
            self.history[position] = (d & 1, (d >> 1) & 1)
        return samples


def frame_cycles(frames):
    # Every lane must carry its markers in the same lane cycles, 16 apart,
    # because the converter marks the same time index on every lane.
    marks = [q for q, mark in enumerate(frames) if mark]
    for first, second in zip(marks, marks[1:]):
        if second - first != ENTRIES_PER_FRAME:
            raise ValueError("frame markers are not 16 lane cycles apart")
    return [q for q in marks if q + ENTRIES_PER_FRAME <= len(frames)]


def run_stream(lane_inputs, trims, num_bins, trim_en=True, start_frame=0,
               trim_changes=None):
    """Correct the four lanes' samples from the start of frame start_frame.

    lane_inputs[n] is a list of (dec, dith, frame) per lane cycle, with
    cycle q of every lane in the same converter period.  dec and dith are
    either 56-bit port words or lists of the four positions' fields.  trims[n] is lane
    n's active trim set [slice][bit][bin].  trim_changes maps a frame
    index to new trim sets that take effect at that frame's first sample.
    """
    frame_lists = [[item[2] for item in inputs] for inputs in lane_inputs]
    starts = frame_cycles(frame_lists[0])
    for frames in frame_lists[1:]:
        if frame_cycles(frames) != starts:
            raise ValueError("lanes carry their frame markers in different cycles")
    if start_frame >= len(starts):
        raise ValueError("start frame is past the end of the input")

    # Every entry carries decisions 0 and 1 of the entry written before it,
    # so a lane that starts at a later frame takes them from the entry before
    # that frame's first. Cycle 0 is the first entry written after the reset.
    first = starts[start_frame]
    lanes = [Lane(n, trims[n], num_bins, trim_en,
                  lane_inputs[n][first - 1][0] if first > 0 else 0)
             for n in range(LANES)]
    samples = []
    dout = []
    feed = []
    for frame in range(start_frame, len(starts)):
        if trim_changes and frame in trim_changes:
            for n in range(LANES):
                lanes[n].trims = trim_changes[frame][n]

        # correct the frame's 16 entries
        first = starts[frame]
        entries = []
        for q in range(first, first + ENTRIES_PER_FRAME):
            entries.append([lanes[n].read_entry(lane_inputs[n][q][0],
                                                lane_inputs[n][q][1])
                            for n in range(LANES)])

        # put samples in time order and pack output words
        for entry in entries:
            ordered = [entry[lane_of_slice(g)][position_of_slice(g)]
                       for g in range(16)]
            samples.extend(ordered)
            dout.append(pack_dout([s.y for s in ordered[0:8]]))
            dout.append(pack_dout([s.y for s in ordered[8:16]]))

        # pick the feed sample of each slot
        for slot in range(SLOTS_PER_FRAME):
            index = feed_sample_index(slot)
            entry = entries[index // SLICES]
            feed.append([feed_word(entry[n][index % SLICES])
                         for n in range(LANES)])

    return StreamResult(16 * starts[start_frame], samples, dout, feed)


# accumulators

def bank_address(window, lane, slice_index, bin_index):
    return (window << 6) | (lane << 4) | (slice_index << 2) | bin_index


def bank_word(count, total):
    return (to_unsigned(count, 32) << 32) | to_unsigned(total, 32)


def bank_fields(word):
    return (word >> 32) & 0xFFFFFFFF, to_signed(word, 32)


def new_banks():
    return [[0] * BANK_WORDS for _ in range(BITS)]


def accumulate(banks, window, lane, feed):
    for j in range(BITS):
        address = bank_address(window, lane, feed.slice,
                               field(feed.bins, j, 2))
        count, total = bank_fields(banks[j][address])
        signed = feed.residue if (feed.signs >> j) & 1 else -feed.residue
        banks[j][address] = bank_word(count + 1, total + signed)


# trim update

def update_trim(trim, total, count, step):
    total = to_signed(total, 32)
    count = to_unsigned(count, 32)
    if count == 0 or total == 0:
        return trim
    if total > 0:
        return clamp(trim - step, -2048, 2047)
    return clamp(trim + step, -2048, 2047)


def run_window(feeds, active_image, step, window=0, upd_en=True,
               staged_image=None):
    """Accumulate one window's feed words and compute the update.

    feeds is a sequence of (lane, Feed) in the order they reached the
    banks.  Returns the closed window's bank words before the drain clears
    them, the staged image and the 64 trim words of each lane.  With upd_en
    low the staged image and the trim words are None.
    """
    banks = new_banks()
    for lane, feed in feeds:
        accumulate(banks, window, lane, feed)
    if not upd_en:
        return WindowResult(banks, None, None)

    # Words for bits 14 and 15 are never written by the engine.
    staged = list(staged_image) if staged_image else [0] * IMAGE_WORDS
    for lane in range(LANES):
        for s in range(SLICES):
            for j in range(BITS):
                address = image_address(lane, s, j)
                old = unpack_image_word(active_image[address])
                new = []
                for b in range(MAX_BINS):
                    count, total = bank_fields(
                        banks[j][bank_address(window, lane, s, b)])
                    new.append(update_trim(old[b], total, count, step))
                staged[address] = pack_image_word(new)
    words = [lane_trim_words_from_image(staged, lane) for lane in range(LANES)]
    return WindowResult(banks, staged, words)
