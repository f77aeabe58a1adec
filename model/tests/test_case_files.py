# Protea-RTT case folder checks
import os

import pytest

import formats
import traverse
import triangle

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
TRAVERSAL_CASES = ["workload", "primary", "deep16", "deep17", "overflow",
                   "leafheavy", "parallel", "primids", "idle"]


def read_hex(folder, name, digits):
    with open(os.path.join(folder, name)) as f:
        lines = f.read().split()
    assert all(len(line) == digits for line in lines), name
    return [int(line, 16) for line in lines]


def read_meta(folder):
    meta = {}
    with open(os.path.join(folder, "meta.txt")) as f:
        for line in f:
            key, value = line.split()
            meta[key] = value
    return meta


def load_case(case):
    folder = os.path.join(CASES, case)
    meta = read_meta(folder)
    base = int(meta["base_addr"], 16)
    nodes = read_hex(folder, "nodes.hex", 128)
    return dict(meta=meta,
                nodes=nodes,
                mem={base + i: word for i, word in enumerate(nodes)},
                root=int(meta["root_addr"], 16),
                rays=read_hex(folder, "rays.hex", 68),
                hits=read_hex(folder, "hits.hex", 20),
                index=read_hex(folder, "hit_index.hex", 12),
                expected=read_hex(folder, "expected.hex", 16))


def hit_table(case, i):
    first = case["index"][i] >> 16
    count = case["index"][i] & 0xFFFF
    table = {}
    for hit in case["hits"][first:first + count]:
        assert hit >> 64 == i
        table[(hit >> 32) & formats.M32] = hit & formats.M32
    return table


@pytest.mark.parametrize("name", TRAVERSAL_CASES)
def test_case_folder(name):
    case = load_case(name)
    meta = case["meta"]
    rays = case["rays"]
    assert len(case["nodes"]) == int(meta["node_count"])
    assert len(rays) == len(case["index"]) == len(case["expected"]) == \
        int(meta["ray_count"])
    assert len(case["hits"]) == int(meta["hit_count"])
    assert os.path.getsize(os.path.join(CASES, name, "hits.hex")) < 2 << 20

    # Check the node lines
    mem = case["mem"]
    assert case["root"] in mem
    for word in case["nodes"]:
        assert word >> 504 == 0
        for c in range(4):
            pointer = (word >> (312 + 48 * c)) & formats.M48
            assert pointer >> 45 == 0
            if (pointer >> 44) & 1:
                if (pointer >> 40) & 0xF == 0:
                    assert (pointer & formats.M40) in mem
                else:
                    assert (pointer >> 32) & 0xFF == 0

    # Check the order of the hit table
    keys = [(hit >> 64, (hit >> 32) & formats.M32) for hit in case["hits"]]
    assert keys == sorted(keys) and len(set(keys)) == len(keys)

    # Rerun a sample of the rays from the files alone
    step = max(1, len(rays) // 150)
    checked = 0
    for i in range(0, len(rays), step):
        ray = formats.ray_unpack(rays[i])
        assert ray["ray_id"] == i
        table = hit_table(case, i)
        want = formats.result_unpack(case["expected"][i])
        assert want["ray_id"] == i and want["zero"] == 0
        result = traverse.traverse(
            ray, mem, case["root"],
            lambda first, count: triangle.leaf_closest(table, first, count))
        assert result.word(i) == case["expected"][i]
        if want["status"] != formats.STATUS_ERROR:
            best = triangle.closest(table)
            assert (want["status"] == formats.STATUS_HIT) == \
                (best is not None)
            if best is not None:
                assert want["prim_id"] == best[0]
        checked += 1
    print("%s: %d of %d rays rerun" % (name, checked, len(rays)))


def test_deep16_catches_older_node_step():
    # Show that some rays of the case lose their hit when spilled leaves go
    # under the siblings
    case = load_case("deep16")
    changed = 0
    for i, word in enumerate(case["rays"]):
        table = hit_table(case, i)
        result = traverse.traverse(
            formats.ray_unpack(word), case["mem"], case["root"],
            lambda first, count: triangle.leaf_closest(table, first, count),
            policy="lazy", leaves_on_top=False)
        changed += result.word(i) != case["expected"][i]
    print("deep16: %d rays change under the older node step" % changed)
    assert changed > 0


def test_cases_size():
    total = 0
    for folder, _, files in os.walk(CASES):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files)
    print("tests/cases holds %d bytes" % total)
    assert total < 15 << 20
