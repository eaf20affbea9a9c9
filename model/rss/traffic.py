import random
from collections import deque

TREELETS = 256


class Sustained:
    """Rays for a rolling set of hot treelets plus a cold share.

    The oldest hot treelet is replaced every phase / hot accepted rays, so
    each treelet stays hot for one phase.
    """

    def __init__(self, hot, phase, cold, seed):
        self.random = random.Random(seed)
        self.hot = self.random.sample(range(TREELETS), hot)
        self.step = max(1, phase // hot)
        self.cold = cold
        self.accepted = 0
        self.offered = None

    def peek(self, cycle):
        if self.offered is None:
            if self.random.random() < self.cold:
                while True:
                    treelet = self.random.randrange(TREELETS)
                    if treelet not in self.hot:
                        break
            else:
                treelet = self.random.choice(self.hot)
            self.offered = treelet
        return self.offered

    def take(self):
        self.offered = None
        self.accepted += 1
        if self.accepted % self.step == 0:
            self.hot.pop(0)
            while True:
                treelet = self.random.randrange(TREELETS)
                if treelet not in self.hot:
                    break
            self.hot.append(treelet)


class Batches:
    """Back-to-back batches of a fixed size, each for a new treelet."""

    def __init__(self, size, offset=0):
        self.size = size
        self.accepted = 0
        self.offset = offset

    def peek(self, cycle):
        return (self.offset + self.accepted // self.size) % TREELETS

    def take(self):
        self.accepted += 1


class Fixed:
    """One treelet, or a given list, for every ray."""

    def __init__(self, treelets, limit=None):
        self.treelets = treelets
        self.accepted = 0
        self.limit = limit

    def peek(self, cycle):
        if self.limit is not None and self.accepted >= self.limit:
            return None
        return self.treelets[self.accepted % len(self.treelets)]

    def take(self):
        self.accepted += 1


class Traversal:
    """Traversal units: each ray reads nodes for a while after it leaves.

    The node port takes one request a cycle, shared round-robin by the rays
    still within their windows, so the gap between two requests of one ray
    is at most the number of rays in traversal.
    """

    def __init__(self, late_min, late_max, seed):
        self.random = random.Random(seed + 7)
        self.late_min = late_min
        self.late_max = late_max
        self.active = deque()
        self.longest = 0

    def ray_out(self, cycle, treelet):
        self.active.append((cycle + self.random.randint(self.late_min, self.late_max), treelet))
        self.longest = max(self.longest, len(self.active))

    def request(self, cycle):
        while self.active:
            until, treelet = self.active.popleft()
            if until >= cycle:
                self.active.append((until, treelet))
                return treelet
        return None
