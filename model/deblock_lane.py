# Cycle model of the deblocking window, lane and hazard check

import collections

from model import deblock

# Lane timing: line k of a segment whose first pass starts in cycle t0 returns in cycle t0 + RETURN_DELAY + k
RETURN_DELAY = 9

# Read timing: a read decided in cycle t lands in its slot at the end of t+3
READ_LAND = 3

# A slot is read a second time for the arithmetic, so it stays in use four cycles after the segment's first pass
SLOT_HOLD = 4

# Write buffers, one for each slot parity
WRITE_BUFFERS = 2


def plane_size(plane):
    return 16 if plane == 'Y' else 8


def left_index(plane, row):
    """Left-store word of pass row ``row`` (-4 to 11 luma, -4 to 3 chroma)."""
    if plane == 'Y':
        return row + 4
    return (16 if plane == 'Cb' else 24) + row + 4


def channel(word):
    """The MB buffer has a port of its own, and the six line banks share one read and one write a cycle."""
    return 'mb' if word[0] == 'mb' else 'lines'


def word_of(x, plane, row, col):
    """Return the (macro, address) that holds pass pixel (row, col) of a plane, and the byte in it."""
    if col < 0:
        index = left_index(plane, row)
        return ('line%d' % (4 + (index & 1)), 200 + (index >> 1)), col + 4 + 4
    if row < 0:
        k = row + 4
        if plane == 'Y':
            return ('line%d' % k, 2 * x + (col >> 3)), col & 7
        if plane == 'Cb':
            return ('line%d' % k, 160 + x), col
        return ('line%d' % (4 + (k >> 1)), (k & 1) * 80 + x), col
    if plane == 'Y':
        return ('mb', 2 * row + (col >> 3)), col & 7
    return ('mb', (32 if plane == 'Cb' else 40) + row), col


def segment_pixels(segment, ox, oy, span):
    out = []
    for k in range(4):
        for n in span:
            if segment.vertical:
                out.append((segment.row - oy + k, segment.col - ox + n))
            else:
                out.append((segment.row - oy + n, segment.col - ox + k))
    return out


def write_span(segment):
    if segment.strong_mode and segment.plane == 'Y':
        return range(-3, 3)
    return range(-2, 2)


def read_span(segment):
    return range(-4, 4) if segment.strong_mode else range(-3, 3)


class PassModel:
    """Run one pass's segments through the window, the lane and the write-back on a picture."""

    def __init__(self, picture, x, y, segments, trace=None, write_buffers=WRITE_BUFFERS,
                 hazard_check=True, hold_reads=True):
        self.hold_reads = hold_reads
        self.write_buffers = write_buffers
        self.hazard_check = hazard_check
        self.picture = picture
        self.x = x
        self.y = y
        self.segments = segments
        self.trace = trace

    def global_position(self, plane, row, col):
        size = plane_size(plane)
        return size * self.y + row, size * self.x + col

    def inside(self, plane, r, c):
        return 0 <= r < len(self.picture[plane]) and 0 <= c < len(self.picture[plane][0])

    def value(self, plane, row, col):
        r, c = self.global_position(plane, row, col)
        return self.picture[plane][r][c] if self.inside(plane, r, c) else 0

    def store(self, plane, row, col, value):
        r, c = self.global_position(plane, row, col)
        if not self.inside(plane, r, c):
            raise RuntimeError('write outside the picture at %s (%d, %d)' % (plane, r, c))
        self.picture[plane][r][c] = value

    def run(self, limit=5000):
        x = self.x
        infos = []
        for segment in self.segments:
            size = plane_size(segment.plane)
            ox, oy = size * x, size * self.y
            plane = segment.plane
            lines = []
            for k in range(4):
                positions = []
                for n in range(-4, 4):
                    if segment.vertical:
                        positions.append((plane, segment.row - oy + k, segment.col - ox + n))
                    else:
                        positions.append((plane, segment.row - oy + n, segment.col - ox + k))
                lines.append(positions)
            infos.append({
                'segment': segment,
                'reads': set((plane,) + p for p in segment_pixels(segment, ox, oy, read_span(segment))),
                'writes': set((plane,) + p for p in segment_pixels(segment, ox, oy, write_span(segment))),
                'lines': lines,
            })

        cycle = 0
        next_fill = 0
        next_feed = 0
        slots = [None, None]
        landings = collections.defaultdict(list)
        patches = collections.defaultdict(list)
        returns = collections.defaultdict(list)
        in_lane = []
        write_queue = []
        write_buffer = {}
        feeding = None
        stalls = collections.Counter()
        accesses = collections.Counter()
        buffer_busy = [0] * self.write_buffers
        release = collections.defaultdict(list)
        second_reads = collections.defaultdict(list)

        def new_slot(index):
            info = infos[index]
            by_word = collections.OrderedDict()
            for pixel in sorted(info['reads']):
                word, _ = word_of(x, *pixel)
                by_word.setdefault(word, []).append(pixel)
            pixels = set(p for line in info['lines'] for p in line)
            return {'index': index, 'pixels': pixels, 'values': {}, 'flags': set(),
                    'words': list(by_word.items()), 'state': {word: 'wait' for word in by_word}}

        def pending_write(word, pixels):
            """A write to the word is pending that changes one of the pixels that the slot takes from it."""
            if not self.hold_reads:
                return False
            wanted = set(pixels)
            if any(entry[0] == word and wanted & set(entry[1]) for entry in write_queue):
                return True
            return any(word in rows and wanted & set(rows[word]) for rows in write_buffer.values())

        while cycle < limit:
            ports = set()

            # Landings of reads decided four cycles ago, then patches of last cycle's returns
            for word, values, slot in landings.pop(cycle, []):
                for pixel, value in values.items():
                    if pixel not in slot['flags']:
                        slot['values'][pixel] = value
                slot['state'][word] = 'landed'
            for pixel, value in patches.pop(cycle, []):
                for slot in slots:
                    if slot is not None and pixel in slot['pixels']:
                        slot['values'][pixel] = value
                        slot['flags'].add(pixel)
            in_lane = [entry for entry in in_lane if entry['done'] >= cycle]

            # Returns of this cycle: patch next cycle, queue the write-back
            for entry, k in returns.pop(cycle, []):
                info = entry['info']
                written = {}
                for n, pixel in enumerate(info['lines'][k]):
                    if pixel in info['writes']:
                        written[pixel] = entry['results'][k][n]
                        patches[cycle + 1].append((pixel, entry['results'][k][n]))
                by_word = collections.OrderedDict()
                for pixel, value in written.items():
                    word, _ = word_of(x, *pixel)
                    by_word.setdefault(word, {})[pixel] = value
                if info['segment'].vertical:
                    for word, values in by_word.items():
                        write_queue.append((word, values, cycle + 1, entry))
                        entry['unwritten'] += 1
                else:
                    rows = write_buffer.setdefault(id(entry), {})
                    for word, values in by_word.items():
                        rows.setdefault(word, {}).update(values)
                    if k == 3:
                        for word, values in write_buffer.pop(id(entry)).items():
                            write_queue.append((word, values, cycle + 1, entry))
                            entry['unwritten'] += 1
                if k == 3:
                    entry['returned_all'] = True
                    if entry['unwritten'] == 0:
                        buffer_busy[entry['parity']] -= 1

            # Writes first, one a macro, oldest first
            remaining = []
            for word, values, ready, owner in write_queue:
                if ready > cycle or channel(word) in ports:
                    remaining.append((word, values, ready, owner))
                    continue
                ports.add(channel(word))
                accesses[word[0]] += 1
                for pixel, value in values.items():
                    self.store(*pixel, value)
                owner['unwritten'] -= 1
                if owner['unwritten'] == 0 and owner.get('returned_all'):
                    buffer_busy[owner['parity']] -= 1
            write_queue = remaining

            # Second read of each line for the arithmetic, four cycles after the first
            for entry, k in second_reads.pop(cycle, []):
                slot = entry['slot']
                for p in entry['info']['lines'][k]:
                    if p in entry['info']['reads'] and slot['values'].get(p) != entry['local'][p]:
                        raise RuntimeError('line %d of a segment changed in its slot between its two reads' % k)

            # Feed the lane one line a cycle
            if feeding is not None:
                entry, k = feeding
                slot = entry['slot']
                entry['local'].update({p: slot['values'].get(p) for p in entry['info']['lines'][k]})
                if k == 3:
                    entry['results'] = self.filter_lines(entry['info'], entry['local'])
                    release[cycle + SLOT_HOLD].append((slot, entry))
                feeding = (entry, k + 1) if k < 3 else None
            elif next_feed < next_fill:
                info = infos[next_feed]
                slot = slots[next_feed % 2]
                if any(slot['state'][word] != 'landed' for word, _ in slot['words']):
                    stalls['window'] += 1
                elif self.hazard_check and any(not self.line_ready(entry, info, cycle)
                                               for entry in in_lane
                                               if entry['info']['writes'] & info['reads']):
                    stalls['hazard'] += 1
                elif buffer_busy[next_feed % self.write_buffers] > 0:
                    stalls['buffer'] += 1
                else:
                    entry = {'info': info, 'slot': slot, 'start': cycle, 'done': cycle + RETURN_DELAY + 3}
                    entry['local'] = {p: slot['values'].get(p) for p in info['lines'][0]}
                    for k in range(4):
                        returns[cycle + RETURN_DELAY + k].append((entry, k))
                        second_reads[cycle + 4 + k].append((entry, k))
                    in_lane.append(entry)
                    feeding = (entry, 1)
                    entry['parity'] = next_feed % self.write_buffers
                    entry['unwritten'] = 0
                    buffer_busy[entry['parity']] += 1
                    next_feed += 1
                    if self.trace is not None:
                        self.trace.append((cycle, 'feed', info['segment']))
            else:
                stalls['empty'] += 1

            for slot, entry in release.pop(cycle, []):
                slots[slot['index'] % 2] = None

            # Open the next slot once the segment before last has left it
            if next_fill < len(infos) and slots[next_fill % 2] is None:
                slots[next_fill % 2] = new_slot(next_fill)
                next_fill += 1

            # Fill reads, the older slot first, one a macro, none of a word with a write pending
            for slot in sorted((s for s in slots if s is not None), key=lambda s: s['index']):
                for word, pixels in slot['words']:
                    if slot['state'][word] != 'wait' or channel(word) in ports or pending_write(word, pixels):
                        continue
                    ports.add(channel(word))
                    accesses[word[0]] += 1
                    # One read serves every open slot that waits for the word
                    for other in slots:
                        if other is not None and other['state'].get(word) == 'wait' \
                                and not pending_write(word, dict(other['words'])[word]):
                            other['state'][word] = 'issued'
                            wanted = dict(other['words'])[word]
                            landings[cycle + READ_LAND + 1].append(
                                (word, {p: self.value(*p) for p in wanted}, other))

            cycle += 1
            if next_feed == len(infos) and feeding is None and not returns and not patches and not release and not second_reads \
                    and not write_queue and not write_buffer:
                break
        else:
            raise RuntimeError('pass (%d, %d) did not finish in %d cycles' % (self.x, self.y, limit))
        return cycle, stalls, accesses

    def line_ready(self, entry, info, cycle):
        """A segment may start once each of its lines finds the lines that it depends on patched in time.

        Where both segments run along the same rows or columns, line k of the new one needs only line k of the
        one in the lane, so it may start one cycle after that line's patch is visible. Otherwise it waits for the
        last line.
        """
        older = entry['info']['segment']
        newer = info['segment']
        aligned = older.vertical == newer.vertical and \
            ((older.row == newer.row) if older.vertical else (older.col == newer.col))
        if aligned:
            return cycle >= entry['start'] + RETURN_DELAY + 1
        return cycle >= entry['done'] + 1

    def filter_lines(self, info, local):
        """Filter the segment on a copy of its lines and return the four lines as they leave the lane."""
        segment = info['segment']
        rows = sorted(set(p[1] for line in info['lines'] for p in line))
        cols = sorted(set(p[2] for line in info['lines'] for p in line))
        r0, c0 = rows[0], cols[0]
        array = [[0] * len(cols) for _ in rows]
        for line in info['lines']:
            for p in line:
                value = local[p]
                array[p[1] - r0][p[2] - c0] = 0 if value is None else value
        q0 = info['lines'][0][4]
        deblock.filter_segment(array, segment._replace(row=q0[1] - r0, col=q0[2] - c0))
        return [[array[p[1] - r0][p[2] - c0] for p in line] for line in info['lines']]


def run_picture(picture, records, W, H, **options):
    """Filter a picture pass by pass through the model; return the result and each pass's cycles.

    The options go to PassModel: write_buffers, hazard_check and hold_reads, which the probes change.
    """
    result = deblock.copy_picture(picture)
    cycles = []
    for x, y, kind, segments in deblock.hardware_passes(records, W, H):
        model = PassModel(result, x, y, block_order(segments, x, y), **options)
        count, stalls, accesses = model.run()
        cycles.append((x, y, kind, len(segments), count, stalls, accesses))
    return result, cycles


def interleave(first, second):
    out = []
    for index in range(max(len(first), len(second))):
        if index < len(first):
            out.append(first[index])
        if index < len(second):
            out.append(second[index])
    return out


# Steps of a pass as the block's step decoder walks them: (plane, owner, iteration, column, kind)
# owner is 'above' (the last iteration of the MB above), 'left' (the held-back top of the left MB) or 'own'.
def _luma_steps():
    steps = [('Y', 'above', 3, i, 'bottom') for i in range(4)]
    for i in range(4):
        steps.append(('Y', 'above', 3, i, 'left'))
        steps.append(('Y', 'own', 1 - 1, i, 'bottom'))
    steps.append(('Y', 'left', 0, 3, 'held'))
    first = [('Y', 'own', 0, 0, 'left_normal'), ('Y', 'own', 0, 0, 'top'), ('Y', 'own', 0, 0, 'left_strong'),
             ('Y', 'own', 0, 1, 'left_normal'), ('Y', 'own', 0, 1, 'top'), ('Y', 'own', 0, 2, 'left_normal'),
             ('Y', 'own', 0, 2, 'top'), ('Y', 'own', 0, 3, 'left_normal'), ('Y', 'own', 0, 3, 'top')]
    steps.extend(interleave(first, [('Y', 'own', 1, i, 'bottom') for i in range(4)]))
    steps.extend(interleave([('Y', 'own', 1, i, 'left') for i in range(4)],
                            [('Y', 'own', 2, i, 'bottom') for i in range(4)]))
    return steps, [('Y', 'own', 2, i, 'left') for i in range(4)]


def _chroma_steps(plane):
    steps = [(plane, 'above', 1, 0, 'bottom'), (plane, 'above', 1, 1, 'bottom'),
             (plane, 'above', 1, 0, 'left'), (plane, 'own', 0, 0, 'bottom'),
             (plane, 'above', 1, 1, 'left'), (plane, 'own', 0, 1, 'bottom'),
             (plane, 'left', 0, 1, 'held'),
             (plane, 'own', 0, 0, 'left_normal'), (plane, 'own', 0, 0, 'top'), (plane, 'own', 0, 0, 'left_strong'),
             (plane, 'own', 0, 1, 'left_normal'), (plane, 'own', 0, 1, 'top')]
    return steps


def step_table():
    """The 62 steps of a pass in the order of the block's step decoder."""
    luma, last_lefts = _luma_steps()
    chroma = interleave(_chroma_steps('Cb'), _chroma_steps('Cr'))
    return luma + interleave(last_lefts, chroma[:4]) + chroma[4:]


def block_order(segments, x, y):
    """Order a pass's segments as the block's step table does."""
    remaining = list(segments)
    ordered = []
    for plane, owner, iteration, column, kind in step_table():
        for segment in remaining:
            if segment.plane != plane or segment.column != column:
                continue
            if owner == 'above' and (segment.mb_x, segment.mb_y, segment.iteration) != (x, y - 1, iteration):
                continue
            if owner == 'left' and not ((segment.mb_x, segment.mb_y) == (x - 1, y) and segment.step == 'top'):
                continue
            if owner == 'own' and ((segment.mb_x, segment.mb_y) != (x, y) or segment.iteration != iteration):
                continue
            if kind in ('bottom', 'top') and segment.step != kind:
                continue
            if kind in ('left', 'left_normal', 'left_strong') and segment.step != 'left':
                continue
            if kind == 'left_normal' and segment.strong_mode:
                continue
            if kind == 'left_strong' and not segment.strong_mode:
                continue
            ordered.append(segment)
            remaining.remove(segment)
            break
    if remaining:
        raise RuntimeError('pass (%d, %d): %d segments have no step' % (x, y, len(remaining)))
    return ordered
