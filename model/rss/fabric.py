from collections import deque
import math

CORE_PERIOD = 1000.0 / 850.0
SYNC = 3
READ_DATA_DEPTH = 16
WRITE_DATA_DEPTH = 16
FETCH_ID = (0, 1)
READ_BACK_ID = 2


def core_visible(noc_time):
    return math.ceil(noc_time / CORE_PERIOD) + SYNC


class Fabric:
    """AXI4 master noc half, both crossings and the memory model.

    Times on the noc side are noc cycles (ns). Entries pushed by the core at
    core cycle k become visible to the noc side SYNC noc cycles after k, and
    the reverse, because each crossing is a Gray-pointer FIFO with a two-flop
    synchroniser and a registered pointer.
    """

    def __init__(self, read_latency, write_latency):
        self.read_latency = read_latency
        self.write_latency = write_latency

        # core to noc
        self.fetch_req = deque()
        self.read_req = deque()
        self.write_req = deque()
        self.write_data = deque()

        # noc to core
        self.read_data = deque()
        self.write_rsp = deque()
        self.read_data_pops = deque()
        self.read_data_count = 0

        # memory
        self.bursts = []
        self.round_robin = 0
        self.write_open = None
        self.responses = deque()

        # statistics
        self.r_beats = {"node": 0, "read_back": 0}
        self.r_busy = 0
        self.r_stall = 0
        self.noc_cycles = 0

    def push(self, fifo, core_cycle, item):
        fifo.append((core_cycle * CORE_PERIOD + SYNC, item))

    def pop_read_data(self, core_cycle):
        if self.read_data and self.read_data[0][0] <= core_cycle:
            self.read_data_pops.append(core_cycle * CORE_PERIOD + SYNC)
            return self.read_data.popleft()[1]
        return None

    def peek_read_data(self, core_cycle):
        if self.read_data and self.read_data[0][0] <= core_cycle:
            return self.read_data[0][1]
        return None

    def pop_write_rsp(self, core_cycle):
        if self.write_rsp and self.write_rsp[0][0] <= core_cycle:
            return self.write_rsp.popleft()[1]
        return None

    def cycle(self, now):
        self.noc_cycles += 1

        # write responses
        while self.responses and self.responses[0][0] <= now:
            self.write_rsp.append((core_visible(now), self.responses.popleft()[1]))

        # read address, node fetches first
        if self.fetch_req and self.fetch_req[0][0] <= now:
            request = self.fetch_req.popleft()[1]
            self.bursts.append([request["buffer"], now + self.read_latency, 128, 0, request])
        elif self.read_req and self.read_req[0][0] <= now:
            request = self.read_req.popleft()[1]
            self.bursts.append([READ_BACK_ID, now + self.read_latency, request["beats"], 0, request])

        # write address and data
        if self.write_open is None and self.write_req and self.write_req[0][0] <= now:
            self.write_open = [self.write_req.popleft()[1], 0]
        if self.write_open is not None and self.write_data and self.write_data[0][0] <= now:
            self.write_data.popleft()
            self.write_open[1] += 1
            if self.write_open[1] == self.write_open[0]["beats"]:
                self.responses.append((now + self.write_latency, self.write_open[0]))
                self.write_open = None

        # read data, interleaved by ID
        while self.read_data_pops and self.read_data_pops[0] <= now:
            self.read_data_pops.popleft()
            self.read_data_count -= 1
        ready = {}
        for burst in self.bursts:
            if burst[1] <= now and burst[0] not in ready:
                ready[burst[0]] = burst
        if not ready:
            return
        if self.read_data_count >= READ_DATA_DEPTH:
            self.r_stall += 1
            return
        for step in range(1, 4):
            ident = (self.round_robin + step) % 3
            if ident in ready:
                break
        self.round_robin = ident
        burst = ready[ident]
        request = burst[4]
        beat = burst[3]
        burst[3] += 1
        last = burst[3] == burst[2]
        if last:
            self.bursts.remove(burst)
        self.read_data.append((core_visible(now), (request, beat, last)))
        self.read_data_count += 1
        self.r_busy += 1
        self.r_beats["node" if ident in FETCH_ID else "read_back"] += 1
