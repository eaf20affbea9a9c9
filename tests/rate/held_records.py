#!/usr/bin/env python3
"""Sustained workload in the reference model with the RTL's spill record limit."""

# The RTL keeps a block on one of four spill records from its take to the
# write response of its burst, where the model frees the place once the
# block's rays are read from the pool. This copies the RTL's limit into the
# model, to measure what it costs at each QUEUES value.
# usage: tests/rate/held_records.py QUEUES SEEDS [RECORDS]   (SEEDS: 1,2,3)

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rss_model  # noqa: E402
from rss import block as model_block  # noqa: E402

queues = int(sys.argv[1])
seeds = [int(seed) for seed in sys.argv[2].split(",")]
records_limit = int(sys.argv[3]) if len(sys.argv) > 3 else 4

take_block = model_block.Block.take_block
spill_commit = model_block.Block.spill_commit


def held_take_block(self, entry):
    if getattr(self, "records", 0) >= records_limit:
        return
    held = len(self.held_blocks)
    take_block(self, entry)
    if len(self.held_blocks) > held:
        self.records = getattr(self, "records", 0) + 1


def held_spill_commit(self, burst):
    spill_commit(self, burst)
    if burst["last"]:
        self.records -= 1


for seed in seeds:
    for name, limited in (("model", False), ("held records", True)):
        model_block.Block.take_block = held_take_block if limited else take_block
        model_block.Block.spill_commit = held_spill_commit if limited else spill_commit
        block, summary = rss_model.sustained({"queues": queues}, seed)
        print("QUEUES %d seed %d %-12s in %4.0f out %4.0f streams %d victims %d"
              % (queues, seed, name, summary["in_rate"] * 1000, summary["out_rate"] * 1000,
                 summary["streams"], summary["victims"]))
