# Protea-RTT slot traversal model
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import formats  # noqa: E402
from box_test import box_mask  # noqa: E402
from triangle import t_key  # noqa: E402

STACK_DEPTH = 6
TRAIL_LEVELS = 16
LEAF_ENTRIES = 2
POLICIES = ("eager", "lazy", "oracle")


class Counters:
    __slots__ = ("nodes", "leaves", "restarts", "drops", "leaf_spills",
                 "max_stack", "hit_returns")

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)

    def as_dict(self):
        return {name: getattr(self, name) for name in self.__slots__}


class Result:
    __slots__ = ("status", "prim", "t", "counters")

    def __init__(self, status, prim, t, counters):
        self.status = status
        self.prim = prim
        self.t = t
        self.counters = counters

    def word(self, ray_id):
        return formats.result_pack(ray_id, self.status, self.prim)


def decode_children(node):
    children = []
    for c in range(4):
        pointer = (node >> (312 + 48 * c)) & formats.M48
        children.append(((pointer >> 44) & 1, (pointer >> 40) & 0xF,
                         pointer & formats.M40))
    return children


def traverse(ray, mem, root, leaf_fn, policy="eager", init_best=None,
             leaves_on_top=True):
    """Walk the BVH for one ray and return its Result.

    The slot is alone in its group and every leaf request is answered at
    once. The result does not depend on the order of the hit returns, but
    the counters do. The policy selects one legal order:

    eager   the phase vote of a group of one slot
    lazy    the group stays in the inner phase while this slot can move, as
            if the other slots kept voting inner, so leaves spill onto the
            stack and the stack overflows sooner
    oracle  eager, starting from init_best (prim, t bits) as the closest
            hit, as if every hit had come back first

    leaf_fn(first, count) answers one leaf request with (prim, t bits) or
    None. With leaves_on_top=False the node step enters the lowest candidate
    at once and pushes the spilled leaves under its siblings. A leaf spilled
    that way can be dropped by an overflow and lost by a restart, so that
    setting is kept only to show that the checks catch the loss.
    """
    counters = Counters()
    best = init_best
    current = (root, 0)
    stack = []
    trail = [0] * TRAIL_LEVELS
    overflow = False
    leaf_buffer = deque()
    last_level = None
    error = False

    def push(entry):
        nonlocal overflow
        if len(stack) == STACK_DEPTH:
            dropped = stack.pop(0)
            assert dropped[0] == "inner" or not leaves_on_top
            overflow = True
            counters.drops += 1
        stack.append(entry)
        counters.max_stack = max(counters.max_stack, len(stack))

    def enter(level, index, address):
        nonlocal current
        if level + 1 == TRAIL_LEVELS:
            return False
        if index != trail[level]:
            for below in range(level + 1, TRAIL_LEVELS):
                trail[below] = 0
        trail[level] = index
        current = (address, level + 1)
        return True

    while True:
        inner_work = current is not None or bool(stack) or overflow
        if not inner_work and not leaf_buffer:
            break

        # Choose the phase
        if policy == "lazy":
            stalled = (current is None and bool(stack)
                       and stack[-1][0] == "leaf"
                       and len(leaf_buffer) == LEAF_ENTRIES)
            leaf_phase = bool(leaf_buffer) and (not inner_work or stalled)
        else:
            leaf_vote = bool(leaf_buffer) and (
                len(leaf_buffer) == LEAF_ENTRIES or not inner_work)
            inner_vote = inner_work and len(leaf_buffer) < LEAF_ENTRIES
            leaf_phase = leaf_vote and not inner_vote

        # Send one leaf
        if leaf_phase:
            first, count = leaf_buffer.popleft()
            counters.leaves += 1
            hit = leaf_fn(first, count)
            if hit is not None:
                counters.hit_returns += 1
                if best is None or t_key(hit[1], hit[0]) < t_key(best[1],
                                                                 best[0]):
                    best = hit
            continue

        # Test the current node
        if current is not None:
            address, level = current
            current = None
            last_level = level
            counters.nodes += 1
            limit = best[1] if best is not None else ray["tmax"]
            node = mem[address]
            mask = box_mask(ray["origin"], ray["inv_dir"], ray["tmin"], limit,
                            node)
            children = decode_children(node)

            spilled = []
            for c in range(4):
                if mask >> c & 1 and children[c][1]:
                    leaf = (children[c][2] & formats.M32, children[c][1])
                    if len(leaf_buffer) < LEAF_ENTRIES:
                        leaf_buffer.append(leaf)
                    else:
                        spilled.append(leaf)
            counters.leaf_spills += len(spilled)
            candidates = [c for c in range(4)
                          if mask >> c & 1 and not children[c][1]
                          and c >= trail[level]]

            enter_now = bool(candidates) and not (spilled and leaves_on_top)
            if enter_now and not enter(level, candidates[0],
                                       children[candidates[0]][2]):
                error = True
                break
            if not leaves_on_top:
                for leaf in spilled:
                    push(("leaf",) + leaf)
            pushed = candidates[1:] if enter_now else candidates
            for c in reversed(pushed):
                push(("inner", children[c][2], level + 1, c))
            if leaves_on_top:
                for leaf in spilled:
                    push(("leaf",) + leaf)
            continue

        # Pop the stack
        if stack:
            entry = stack[-1]
            if entry[0] == "leaf":
                # Neither policy pops a leaf into a full buffer
                assert len(leaf_buffer) < LEAF_ENTRIES
                stack.pop()
                leaf_buffer.append(entry[1:])
                continue
            stack.pop()
            _, address, level, index = entry
            if not enter(level - 1, index, address):
                error = True
                break
            continue

        # Restart past the last path child
        assert last_level is not None and last_level >= 1
        level = last_level - 1
        while True:
            trail[level] += 1
            if trail[level] <= 3:
                break
            trail[level] = 0
            level -= 1
            if level < 0:
                break
        overflow = False
        if level >= 0:
            for below in range(level + 1, TRAIL_LEVELS):
                trail[below] = 0
            counters.restarts += 1
            current = (root, 0)

    if error:
        return Result(formats.STATUS_ERROR, 0, None, counters)
    if best is None:
        return Result(formats.STATUS_MISS, 0, None, counters)
    return Result(formats.STATUS_HIT, best[0], best[1], counters)
