from .block import BUF_LOADED, BUF_FILLING, RING, SCHED_DELAY


class Mix:
    """A share of rays for one treelet, the rest round-robin over others."""

    def __init__(self, main, share, others, seed):
        import random
        self.random = random.Random(seed)
        self.main = main
        self.share = share
        self.others = others
        self.turn = 0
        self.offered = None

    def peek(self, cycle):
        if self.offered is None:
            if self.random.random() < self.share:
                self.offered = self.others[self.turn % len(self.others)]
                self.turn += 1
            else:
                self.offered = self.main
        return self.offered

    def take(self):
        self.offered = None


def preload(block, treelet, count):
    for index in range(count):
        block.memory[treelet][index % RING] = block.new_ray(treelet)
    block.table_read[treelet] = 0
    block.table_count[treelet] = count


def make_current(block, treelet, buffer):
    entry = block.free_entry()
    block.open_entry(entry, treelet)
    block.buffer_state[buffer] = BUF_LOADED
    block.buffer_tag[buffer] = treelet
    block.current = entry
    block.current_buffer = buffer
    return entry


def make_next(block, treelet, buffer):
    entry = block.free_entry()
    block.open_entry(entry, treelet)
    block.next = entry
    block.next_buffer = buffer
    block.buffer_state[buffer] = BUF_FILLING
    block.buffer_tag[buffer] = treelet
    block.buffer_beats[buffer] = 0
    block.buffer_request[buffer] = block.cycle
    block.fetches.append((block.cycle + SCHED_DELAY, buffer, treelet))
    return entry
