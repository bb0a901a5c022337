"""Frame streams for the framer and the rules its output must follow."""

import golden

PIXELS = 2 * golden.PAYLOAD_WORDS
TAG_FIRST, TAG_LAST, TAG_ABORT = 1, 2, 3

# the framer registers its inputs, so header word 0 leaves two cycles after start
INPUT_DELAY = 1
FIRST_WORD_DELAY = 1 + INPUT_DELAY


class Frame:
    def __init__(self, start, header, words, lost):
        self.start = start
        self.header = header
        self.words = words
        self.lost = lost
        self.expect_abort = False
        self.cut_by_reset = False
        self.last_input = start


class Stream:
    """Rows of the input file, the header file and the frames expected."""

    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.headers = []
        self.frames = []

    def idle(self, cycles, rst=0, lost=0):
        frame = len(self.headers) - 1 if self.headers else 0
        for _ in range(cycles):
            self.rows.append([rst, 0, frame, lost, 0, 0, 0, 0, 1])

    def frame(self, kind, lost=0, ready_low=(), reset_at=None, stray=False, raw_gaps=False,
              pixel_delay=60, tail=40):
        rng = self.rng
        index = len(self.headers)
        ftype = 1 if kind == "raw" else 0
        zero = int(kind == "zero")
        fields = dict(lam=int(rng.integers(0, 3)), ftype=ftype, flags=int(rng.integers(0, 256)) & ~0x04,
                      seq=int(rng.integers(0, 1 << 16)), pulse=int(rng.integers(0, 1 << 32)),
                      ns=int(rng.integers(0, 256)), phase=int(rng.integers(0, 6)),
                      offset=int(rng.integers(-2048, 2048)), time=int(rng.integers(0, 1 << 32)),
                      sat=int(rng.integers(0, 1 << 16)), parity=int(rng.integers(0, 1 << 16)))
        if kind == "zero":
            fields["flags"] |= 0x02
        self.headers.append([fields["lam"], ftype, fields["flags"], fields["seq"], fields["pulse"],
                             fields["ns"], fields["phase"], fields["offset"] & 0xFFFF, fields["time"],
                             fields["sat"], fields["parity"], zero])
        lost_bit = bool(lost) or bool(fields["flags"] & 0x04)
        header_fields = dict(fields)
        header_fields["flags"] = fields["flags"] | (0x04 if lost_bit else 0)
        header = golden.header_words(**header_fields)

        # payload and its input schedule
        start = len(self.rows)
        schedule = []
        if kind == "image":
            pixels = [int(v) for v in rng.integers(0, 1 << 16, PIXELS)]
            payload = golden.image_payload(pixels)
            offset = pixel_delay
            for line in range(128):
                for k in range(256):
                    schedule.append((offset, "p", pixels[line * 256 + k]))
                    offset += 1
                offset += 8 + int(rng.integers(0, 5))
        elif kind == "raw":
            samples = [int(v) for v in rng.integers(-2048, 2048, PIXELS)]
            payload = golden.raw_payload(samples)
            offset = 0
            for word in payload:
                schedule.append((offset, "r", word))
                offset += 1 + (int(rng.integers(0, 3)) if raw_gaps else 0)
        else:
            payload = [0] * golden.PAYLOAD_WORDS
            offset = 2 * golden.PAYLOAD_WORDS + 16
            if stray:
                for k in range(0, 2000, 3):
                    schedule.append((100 + k, "p", 0xBEEF))
        span = max(offset, schedule[-1][0] + 1 if schedule else 0) + tail
        rows = [[0, 0, index, lost, 0, 0, 0, 0, 1] for _ in range(span)]
        rows[0][1] = 1
        for at, what, value in schedule:
            if what == "p":
                rows[at][4], rows[at][5] = 1, value
            else:
                rows[at][6], rows[at][7] = 1, value
        for at, length in ready_low:
            for k in range(at, at + length):
                rows[k][8] = 0

        words = [(TAG_FIRST, header[0])] + [(0, word) for word in header[1:]]
        words += [(0, word) for word in payload[:-1]] + [(TAG_LAST, payload[-1])]
        frame = Frame(start, header, words, lost_bit)
        frame.expect_abort = bool(ready_low)
        frame.last_input = start + (max(at for at, _, _ in schedule) if schedule and kind != "zero" else 0)

        if reset_at is not None:
            rows = rows[:reset_at]
            rows += [[1, 0, index, lost, 0, 0, 0, 0, 1] for _ in range(3)]
            frame.cut_by_reset = True
        self.rows.extend(rows)
        self.frames.append(frame)
        return frame

    def write(self, path, header_path):
        with open(path, "w") as out:
            for row in self.rows:
                out.write(" ".join(format(v, "x") for v in row) + "\n")
        with open(header_path, "w") as out:
            for header in self.headers:
                out.write(" ".join(format(v, "x") for v in header) + "\n")


def build(name, rng):
    stream = Stream(rng)
    stream.idle(4, rst=1)
    stream.idle(6)
    if name in ("frm_image", "frm_bad_golden"):
        stream.frame("image")
    elif name == "frm_raw":
        stream.frame("raw")
        stream.frame("raw", raw_gaps=True)
    elif name == "frm_zero":
        stream.frame("zero", stray=True)
    elif name == "frm_abort":
        stream.frame("image", ready_low=[(9000, 1)])
        stream.frame("image")
    elif name == "frm_abort_header":
        stream.frame("raw", ready_low=[(3, 6)])
        stream.frame("zero", ready_low=[(5000, 2)])
        stream.frame("raw")
    elif name == "frm_lost":
        stream.frame("image", lost=1)
        stream.frame("raw", lost=1, ready_low=[(700, 1)])
        stream.frame("zero", lost=1)
        stream.frame("raw", lost=0)
    elif name == "frm_ready_idle":
        stream.frame("image", ready_low=(), pixel_delay=120)
        for k in range(12, 100):
            stream.rows[stream.frames[-1].start + k][8] = 0
    elif name == "frm_reset":
        stream.frame("image", reset_at=20000)
        stream.frame("raw")
    else:
        raise ValueError(name)
    stream.idle(20)
    if name == "frm_bad_golden":
        frame = stream.frames[0]
        tag, word = frame.words[5000]
        frame.words[5000] = (tag, word ^ 0x00010000)
    return stream


def check(stream, log):
    """Compare the logged words, done and lost_taken pulses with the frames; return problems."""
    problems = []
    words = [(row, tag, data, ready) for kind, row, tag, data, ready in log if kind == "W"]
    dones = [row for kind, row, *_ in log if kind == "D"]
    losts = [row for kind, row, *_ in log if kind == "L"]
    starts = [f.start for f in stream.frames] + [len(stream.rows) + 100]
    if any(row <= starts[0] for row, *_ in words) or any(row <= starts[0] for row in dones):
        problems.append("output before the first start")
    for number, frame in enumerate(stream.frames):
        first_row, end_row = starts[number], starts[number + 1]
        mine = [word for word in words if first_row < word[0] <= end_row]
        done = [row for row in dones if first_row < row <= end_row]
        lost = [row for row in losts if first_row < row <= end_row]
        label = "frame %d" % number
        if not mine:
            problems.append("%s: no words" % label)
            continue
        if mine[0][0] != frame.start + FIRST_WORD_DELAY:
            problems.append("%s: first word at row %d, start at %d" % (label, mine[0][0], frame.start))
        refusal = next((i for i, word in enumerate(mine) if word[3] == 0 and word[1] != TAG_ABORT), None)
        head = mine if refusal is None else mine[:refusal]
        sent = [(tag, data) for _, tag, data, ready in head if ready]
        for i, (want, have) in enumerate(zip(frame.words, sent)):
            if want != have:
                problems.append("%s: word %d expected %s got %s" % (label, i, want, have))
                break
        if frame.cut_by_reset:
            if done:
                problems.append("%s: done after a reset" % label)
            continue
        if refusal is None:
            if frame.expect_abort:
                problems.append("%s: no word was refused" % label)
            if len(sent) != len(frame.words):
                problems.append("%s: %d words accepted, expected %d" % (label, len(sent), len(frame.words)))
            elif done != [head[-1][0] + 1]:
                problems.append("%s: done at %s, last word at %d" % (label, done, head[-1][0]))
            if lost != (done if frame.lost else []):
                problems.append("%s: lost_taken at %s, header lost flag %d" % (label, lost, frame.lost))
            continue
        if not frame.expect_abort:
            problems.append("%s: word refused at row %d" % (label, mine[refusal][0]))
        refused = mine[refusal]
        if (refused[1], refused[2]) != frame.words[len(sent)]:
            problems.append("%s: refused word is not word %d" % (label, len(sent)))
        tail = mine[refusal + 1:]
        rows = [word[0] for word in tail]
        if not tail or rows != list(range(refused[0] + 1, refused[0] + 1 + len(tail))):
            problems.append("%s: abort word not presented right after the refusal" % label)
        elif any(word[1] != TAG_ABORT or word[2] != 0 for word in tail):
            problems.append("%s: a word other than the abort followed the refusal" % label)
        elif [word[3] for word in tail] != [0] * (len(tail) - 1) + [1]:
            problems.append("%s: abort word not accepted exactly once" % label)
        aborted = tail[-1][0] if tail else refused[0]
        latest = max(aborted, frame.last_input + INPUT_DELAY) + 2
        if len(done) != 1 or done[0] <= max(aborted, frame.last_input) or done[0] > latest:
            problems.append("%s: done at %s after abort at %d and input end %d" % (label, done, aborted, frame.last_input))
        if lost:
            problems.append("%s: lost_taken on an aborted frame" % label)
    return problems


NAMES = ["frm_image", "frm_raw", "frm_zero", "frm_abort", "frm_abort_header", "frm_lost",
         "frm_ready_idle", "frm_reset", "frm_bad_golden"]
