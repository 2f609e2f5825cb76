#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

from bank_queues import BANK_ENTRIES, COUNTER_MAX, FLAG_SLOTS, BankQueues

SEED = 0x4D0D
REQUESTERS = list(range(20))


class ReferenceQueue:
    """The flag rule restated on the queue contents, without slots or pointers."""

    def __init__(self, size):
        self.size = size
        self.entries = deque()
        self.sticky = False

    def unindexed_flagged(self):
        return any(flagged and not indexed for _, flagged, indexed in self.entries)

    def indexed_count(self):
        return sum(indexed for _, _, indexed in self.entries)

    def push(self, data, flagged):
        indexed = flagged and self.indexed_count() < FLAG_SLOTS
        if flagged and not indexed:
            self.sticky = True
        self.entries.append((data, flagged, indexed))

    def pop(self):
        user = self.entries[0][2] or self.unindexed_flagged()
        data, flagged, _ = self.entries.popleft()
        return data, flagged, user


def run_sequence(rng, operations):
    split = rng.choice([0, 1, 4, 5, 128, 200, 254, 255, rng.randrange(BANK_ENTRIES)])
    producers = rng.sample(REQUESTERS, 2)
    consumers = rng.sample(REQUESTERS, 2)
    bank = BankQueues(split, producers, consumers)
    references = [ReferenceQueue(split), ReferenceQueue(BANK_ENTRIES - split)]
    dropped = [0, 0]
    flag_rate = rng.choice([0.0, 0.05, 0.3, 0.9])
    push_rate = rng.choice([0.3, 0.5, 0.7])
    stray_rate = rng.choice([0.02, 0.3, 0.8])
    errors = []
    users = 0

    for step in range(operations):
        queue = rng.randrange(2)
        reference = references[queue]
        model = bank.queues[queue]
        choice = rng.random()

        # push, sometimes from a requester that is not configured
        if choice < push_rate:
            data = rng.getrandbits(128)
            flagged = rng.random() < flag_rate
            requester = rng.choice(REQUESTERS) if rng.random() < stray_rate else producers[queue]
            outcome = bank.push(requester, queue, data, flagged)
            if requester != producers[queue]:
                dropped[queue] += 1
                expected = "dropped"
            elif len(reference.entries) == reference.size:
                expected = "full"
            else:
                reference.push(data, flagged)
                expected = "accepted"
            if outcome != expected:
                errors.append(f"step {step}: push returned {outcome}, expected {expected}")

        # pop, sometimes from a requester that is not configured
        elif choice < 0.98:
            requester = rng.choice(REQUESTERS) if rng.random() < stray_rate else consumers[queue]
            result = bank.pop(requester, queue)
            if requester != consumers[queue] or not reference.entries:
                expected = None
            else:
                expected = reference.pop()
            if expected is None:
                if result is not None:
                    errors.append(f"step {step}: pop returned data, expected an empty response")
            elif result is None:
                errors.append(f"step {step}: empty response, expected data")
            else:
                data, flagged, user = expected
                users += result.user
                if (result.data, result.user) != (data, user):
                    errors.append(f"step {step}: pop gave data match {result.data == data}, "
                                  f"user {result.user:d}, expected user {user:d}")
                if flagged and not result.user:
                    errors.append(f"step {step}: flagged entry popped without user bit")
                if not model.base <= result.index < model.base + model.size:
                    errors.append(f"step {step}: index {result.index} outside the queue")

        # software clears the sticky bit
        else:
            model.write_flags_register()
            reference.sticky = False

        flags = min(reference.indexed_count(), FLAG_SLOTS) | (int(reference.sticky) << 3)
        if model.flags_register() != flags:
            errors.append(f"step {step}: FLAGS {model.flags_register():x}, expected {flags:x}")
        if model.level_register() != min(len(reference.entries), COUNTER_MAX):
            errors.append(f"step {step}: LEVEL differs")
        if (model.full(), model.empty()) != (len(reference.entries) == reference.size,
                                             not reference.entries):
            errors.append(f"step {step}: full or empty differs")

    for queue in range(2):
        if bank.queues[queue].dropped_pushes != min(dropped[queue], COUNTER_MAX):
            errors.append(f"queue {queue}: DROPS differs")
    saturated = sum(count > COUNTER_MAX for count in dropped)
    return errors, users, saturated


def main():
    parser = argparse.ArgumentParser(description="Check the bank queue model against a restated reference.")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    sequences = 400
    failed = 0
    users = 0
    saturated = 0
    for _ in range(sequences):
        errors, sequence_users, sequence_saturated = run_sequence(rng, 2000)
        users += sequence_users
        saturated += sequence_saturated
        if errors:
            failed += 1
            if failed <= 3:
                print("\n".join("  " + line for line in errors[:5]))

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"queue check {verdict}: {sequences} sequences of 2000 operations, {failed} failing, "
          f"{users} pops with user bit, {saturated} queues with DROPS saturated, seed {arguments.seed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
