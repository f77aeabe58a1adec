# Protea-RTT test case writer
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import box_vectors  # noqa: E402
import bvh  # noqa: E402
import formats  # noqa: E402
import traverse  # noqa: E402
import triangle  # noqa: E402
from box_vectors import POS_INF, inverse_of  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")
f32 = formats.f32_bits


def make_ray(origin, direction, tmin, tmax, ray_id):
    """Ray dict from a float origin and direction and binary32 limits."""
    return dict(origin=[f32(x) for x in origin],
                inv_dir=[inverse_of(x) for x in direction],
                tmin=tmin, tmax=tmax, ray_id=ray_id & 0xFFFF)


def unit(rng):
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in v))
        if norm > 1e-6:
            return [x / norm for x in v]


def evaluate(tree, rays, expect_error=None):
    """Hit table, result and counters of every ray, checked on the way.

    Every policy must return the brute-force closest hit, except for the
    rays for which expect_error(index) is true, which must end in error.
    """
    prepared = [triangle.Prepared(t) for t in tree.tris]
    records = []
    for i, ray in enumerate(rays):
        info = triangle.RayInfo(ray["origin"], ray["inv_dir"], ray["tmin"],
                                ray["tmax"])
        hits = triangle.all_hits(info, prepared, tree.id_base)

        # Keep every t positive and normal, so that no vector depends on how
        # zero, -0 and denormal distances compare
        assert all(0 < formats.f32_exp(t) < 255 and not t >> 31
                   for t in hits.values()), i
        best = triangle.closest(hits)

        def leaf_fn(first, count, hits=hits):
            return triangle.leaf_closest(hits, first, count)

        results = {}
        for policy in traverse.POLICIES:
            results[policy] = traverse.traverse(
                ray, tree.mem, tree.root, leaf_fn, policy=policy,
                init_best=best if policy == "oracle" else None)

        # Check every policy
        want_error = expect_error(i) if expect_error else False
        for policy, result in results.items():
            if want_error:
                assert result.status == formats.STATUS_ERROR, \
                    (i, policy, result.status)
                continue
            assert result.status != formats.STATUS_ERROR, (i, policy)
            got = None
            if result.status == formats.STATUS_HIT:
                got = (result.prim, result.t)
            assert got == best, (i, policy, got, best)

        records.append(dict(hits=hits,
                            result=results["eager"].word(ray["ray_id"]),
                            eager=results["eager"].counters.as_dict(),
                            lazy=results["lazy"].counters.as_dict(),
                            best=best))
    return records


def write_case(name, tree, rays, expect_error=None, note=""):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    records = evaluate(tree, rays, expect_error)

    # Write the tree and the rays
    with open(os.path.join(folder, "nodes.hex"), "w") as f:
        for line in tree.lines:
            f.write(formats.hex_line(line, 512) + "\n")
    with open(os.path.join(folder, "rays.hex"), "w") as f:
        for ray in rays:
            word = formats.ray_pack(ray["origin"], ray["inv_dir"], ray["tmin"],
                                    ray["tmax"], ray["ray_id"])
            f.write(formats.hex_line(word, 272) + "\n")

    # Write the triangle unit's table and its index
    hit_count = 0
    with open(os.path.join(folder, "hits.hex"), "w") as hit_file, \
            open(os.path.join(folder, "hit_index.hex"), "w") as index_file:
        for i, record in enumerate(records):
            prims = sorted(record["hits"])
            index_file.write(formats.hex_line(hit_count << 16 | len(prims), 48)
                             + "\n")
            for prim in prims:
                word = i << 64 | prim << 32 | record["hits"][prim]
                hit_file.write(formats.hex_line(word, 80) + "\n")
            hit_count += len(prims)

    # Write the results and the counters
    with open(os.path.join(folder, "expected.hex"), "w") as f:
        for record in records:
            f.write(formats.hex_line(record["result"], 64) + "\n")
    keys = list(traverse.Counters.__slots__)
    with open(os.path.join(folder, "counts.txt"), "w") as f:
        f.write("# ray " + " ".join(keys) + " (eager policy)\n")
        for i, record in enumerate(records):
            f.write("%d %s\n" % (i, " ".join(str(record["eager"][key])
                                             for key in keys)))

    # Count the ties on t
    status = [formats.result_unpack(record["result"])["status"]
              for record in records]
    ties = 0
    for record in records:
        if record["best"] is not None:
            t_best = formats.f32_fraction(record["best"][1])
            equal = sum(1 for t in record["hits"].values()
                        if formats.f32_fraction(t) == t_best)
            if equal > 1:
                ties += 1

    # Write the summary
    meta = [
        ("base_addr", "%010x" % tree.base),
        ("node_count", len(tree.lines)),
        ("root_addr", "%010x" % tree.root),
        ("ray_count", len(rays)),
        ("hit_count", hit_count),
        ("id_base", "%08x" % tree.id_base),
        ("prim_count", len(tree.tris)),
        ("depth", tree.depth),
        ("status_miss", status.count(formats.STATUS_MISS)),
        ("status_hit", status.count(formats.STATUS_HIT)),
        ("status_error", status.count(formats.STATUS_ERROR)),
        ("tie_rays", ties),
    ]
    for policy in ("eager", "lazy"):
        counters = [record[policy] for record in records]
        meta += [
            (policy + "_nodes", sum(c["nodes"] for c in counters)),
            (policy + "_leaves", sum(c["leaves"] for c in counters)),
            (policy + "_rays_restarted",
             sum(1 for c in counters if c["restarts"])),
            (policy + "_restarts", sum(c["restarts"] for c in counters)),
            (policy + "_rays_dropped", sum(1 for c in counters if c["drops"])),
            (policy + "_drops", sum(c["drops"] for c in counters)),
            (policy + "_rays_spilled",
             sum(1 for c in counters if c["leaf_spills"])),
            (policy + "_max_stack",
             max([c["max_stack"] for c in counters] or [0])),
        ]
    with open(os.path.join(folder, "meta.txt"), "w") as f:
        for key, value in meta:
            f.write("%s %s\n" % (key, value))
    with open(os.path.join(folder, "ABOUT.txt"), "w") as f:
        f.write("Generated by `python3 model/write_cases.py %s`; do not edit."
                "\n" % name)
        if note:
            f.write(note.strip() + "\n")

    # Report the case
    summary = dict(meta)
    print("%-10s nodes %4d rays %5d hits %6d  hit/miss/err %d/%d/%d  "
          "restarted %d/%d  dropped %d/%d  spilled %d/%d  ties %d  "
          "slot3 %d" % (
              name, len(tree.lines), len(rays), hit_count,
              summary["status_hit"], summary["status_miss"],
              summary["status_error"],
              summary["eager_rays_restarted"], summary["lazy_rays_restarted"],
              summary["eager_rays_dropped"], summary["lazy_rays_dropped"],
              summary["eager_rays_spilled"], summary["lazy_rays_spilled"],
              ties, bvh.inner_last_beside_leaf(tree.nodes[0])), flush=True)
    return records


# Cases

def case_workload():
    rng = random.Random(101)
    triangles = bvh.clustered_scene(rng, 2500, room=True)
    tree = bvh.build_bvh(triangles, rng, mode="sah", leaf_max=4, shuffle=True)
    rays = []
    for i in range(3000):
        if rng.random() < 0.7:
            # Start a secondary ray on a surface
            v0, v1, v2 = tree.tris[rng.randrange(len(tree.tris))]
            u = rng.random()
            v = rng.random()
            if u + v > 1:
                u = 1 - u
                v = 1 - v
            origin = [v0[a] + u * (v1[a] - v0[a]) + v * (v2[a] - v0[a])
                      for a in range(3)]
        else:
            origin = [rng.uniform(-48, 48), rng.uniform(0, 35),
                      rng.uniform(-48, 48)]
        tmax = rng.choice([POS_INF, f32(rng.uniform(5, 120))])
        rays.append(make_ray(origin, unit(rng), f32(1e-3), tmax, i))
    write_case("workload", tree, rays, note="""
Incoherent secondary rays with tmin 1e-3 in a clustered scene of 2,500
triangles inside a tiled room of 640 more, for a sustained window. The tree
is built by binned SAH with the children in shuffled slots.""")


def case_primary():
    rng = random.Random(102)
    triangles = bvh.clustered_scene(rng, 2500)
    tree = bvh.build_bvh(triangles, rng, mode="sah", leaf_max=6,
                         id_base=0xFF00)
    eye = (0.0, 30.0, -95.0)
    rays = []
    columns = 25
    rows = 20
    for j in range(rows):
        for i in range(columns):
            x = (i + 0.5) / columns * 2 - 1
            y = (j + 0.5) / rows * 2 - 1
            direction = [x * 0.6, y * 0.35 - 0.3, 1.0]
            rays.append(make_ray(eye, direction, 0, POS_INF, len(rays)))
    write_case("primary", tree, rays, note="""
Coherent camera rays (25 x 20) at the clustered scene. The primitive ids
start at 0xff00, so they cross 2^16.""")


def case_deep():
    for levels, name in ((16, "deep16"), (17, "deep17")):
        rng = random.Random(103 + levels)
        root, triangles = bvh.chain_tree(rng, levels)
        tree = bvh.Bvh(root, triangles)
        assert tree.depth == levels - 1
        rays = []
        inside = 120
        for i in range(inside):
            origin = [rng.uniform(-0.004, 0.004) for _ in range(3)]
            rays.append(make_ray(origin, unit(rng), f32(1e-3), POS_INF, i))
        for i in range(30):
            # Point away from the scene from far outside
            direction = unit(rng)
            origin = [x * 400 for x in direction]
            rays.append(make_ray(origin, direction, f32(1e-3), POS_INF,
                                 len(rays)))
        if levels == 16:
            for i in range(100):
                direction = unit(rng)
                origin = [-x * 150 + rng.uniform(-20, 20) for x in direction]
                rays.append(make_ray(origin, direction, f32(1e-3), POS_INF,
                                     len(rays)))
            write_case(name, tree, rays, note="""
A chain of nested nodes with inner nodes at levels 0 to 15, the deepest the
trail allows, so no ray ends in error. Each node holds its leaves in the low
slots and the next node in slot 3.""")
        else:
            write_case(name, tree, rays,
                       expect_error=lambda i: i < inside, note="""
A chain of nested nodes with inner nodes at levels 0 to 16. Rays 0 to 119
start inside every chain box and must end in error, whatever the order of
their hits. Rays 120 to 149 point away from the scene and miss.""")


def case_overflow():
    rng = random.Random(104)
    triangles = bvh.random_triangles(rng, 1024, lo=-20, hi=20, size=6)
    tree = bvh.build_bvh(triangles, rng, mode="random", leaf_max=4)
    rays = []
    for i in range(150):
        origin = [rng.uniform(-30, 30) for _ in range(3)]
        direction = [rng.uniform(-15, 15) - origin[a] for a in range(3)]
        tmax = rng.choice([POS_INF, f32(rng.uniform(0.3, 2))])
        rays.append(make_ray(origin, direction, f32(1e-3), tmax, i))
    records = write_case("overflow", tree, rays, note="""
Random grouping of 1,024 triangles. Sibling boxes overlap and most rays meet
all four inner children of a node, so the 6-entry stack overflows and the
slots restart.""")
    assert sum(1 for r in records if r["eager"]["restarts"]) > 50
    assert sum(1 for r in records if r["eager"]["drops"]) > 50


def case_leafheavy():
    rng = random.Random(105)
    triangles = bvh.random_triangles(rng, 600, lo=-15, hi=15, size=5)
    tree = bvh.build_bvh(triangles, rng, mode="random", leaf_max=2,
                         leaf_stop=0.7, shuffle=True)
    rays = []
    for i in range(200):
        origin = [rng.uniform(-25, 25) for _ in range(3)]
        direction = [rng.uniform(-10, 10) - origin[a] for a in range(3)]
        rays.append(make_ray(origin, direction, f32(1e-3), POS_INF, i))
    records = write_case("leafheavy", tree, rays, note="""
Random grouping with leaves of one or two triangles. Most nodes have three
or four leaf children that a ray meets, so the 2-entry leaf buffer fills and
leaves spill onto the stack.""")
    assert sum(1 for r in records if r["eager"]["leaf_spills"]) > 100


def case_parallel():
    rng = random.Random(106)
    triangles = bvh.cube_grid_scene(rng)
    tree = bvh.build_bvh(triangles, rng, mode="median", leaf_max=3,
                         shuffle=True)
    coords = sorted({v[a] for t in triangles for v in t for a in range(3)})
    rays = []
    for i in range(400):
        kind = rng.randrange(4)
        origin = [rng.uniform(-2, 22), rng.uniform(-2, 8), rng.uniform(-2, 22)]
        direction = unit(rng)
        if kind == 0:
            # Run along one axis, often on cube planes
            a = rng.randrange(3)
            direction = [0.0, 0.0, 0.0]
            direction[a] = rng.choice([-1.0, 1.0])
            for b in range(3):
                if b != a and rng.random() < 0.7:
                    origin[b] = rng.choice(coords)
        elif kind == 1:
            # Run in a face plane
            a = rng.randrange(3)
            direction[a] = rng.choice([0.0, -0.0])
            origin[a] = rng.choice(coords)
        elif kind == 2:
            # Run along an edge line
            a = rng.randrange(3)
            direction = [0.0, 0.0, 0.0]
            direction[a] = rng.choice([-1.0, 1.0])
            for b in range(3):
                if b != a:
                    origin[b] = rng.choice(coords)
        else:
            # Make one axis parallel anywhere
            direction[rng.randrange(3)] = 0.0
        tmin = f32(rng.choice([1e-3, 0.0]))
        rays.append(make_ray(origin, direction, tmin, POS_INF, i))
    for i in range(4):
        # Add point rays, parallel to all three axes
        origin = [rng.choice(coords) for _ in range(3)]
        rays.append(make_ray(origin, [0.0, 0.0, 0.0], f32(1e-3), POS_INF,
                             len(rays)))
    write_case("parallel", tree, rays, note="""
Axis-aligned cubes, with rays along axes, along cube edges and in face
planes (inverse direction +inf or -inf on the parallel axes), and four point
rays with all three axes parallel.""")


def case_primids():
    rng = random.Random(107)
    triangles = bvh.random_triangles(rng, 400, size=6)
    n = len(triangles)
    root = bvh.Builder(rng, mode="sah", leaf_max=15, leaf_stop=0.5,
                       shuffle=True).build(triangles)
    tree = bvh.Bvh(root, triangles, base=(1 << 40) - 0x1000,
                   id_base=(1 << 32) - n)
    rays = []
    for i in range(200):
        origin = [rng.uniform(-60, 60) for _ in range(3)]
        target = [rng.uniform(-40, 40) for _ in range(3)]
        direction = [target[a] - origin[a] for a in range(3)]
        rays.append(make_ray(origin, direction, f32(1e-3), POS_INF, i))
    write_case("primids", tree, rays, note="""
Primitive ids from 2^32 - 400 to 2^32 - 1 in leaves of up to 15 triangles,
with the node lines at the top of the 40-bit line address space.""")


def case_idle():
    rng = random.Random(108)
    triangles = bvh.random_triangles(rng, 40)
    tree = bvh.build_bvh(triangles, rng, mode="median", leaf_max=4)
    write_case("idle", tree, [], note="A valid tree and no rays.")


def case_box_test():
    vectors = box_vectors.write(os.path.join(CASES_DIR, "box_test"))
    print("box_test   %d vectors" % len(vectors), flush=True)


WRITERS = {
    "box_test": case_box_test,
    "workload": case_workload,
    "primary": case_primary,
    "deep": case_deep,
    "overflow": case_overflow,
    "leafheavy": case_leafheavy,
    "parallel": case_parallel,
    "primids": case_primids,
    "idle": case_idle,
}


def main(names):
    for name in names or list(WRITERS):
        WRITERS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
