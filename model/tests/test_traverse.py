# Protea-RTT traversal model checks
import random

import pytest

import bvh
import formats
import traverse
import triangle
from write_cases import make_ray, unit

INF = 0x7F800000


def run(tree, rays, policies=traverse.POLICIES, **options):
    """Traverse every ray and return [(closest hit, {policy: Result})]."""
    prepared = [triangle.Prepared(t) for t in tree.tris]
    runs = []
    for ray in rays:
        info = triangle.RayInfo(ray["origin"], ray["inv_dir"], ray["tmin"],
                                ray["tmax"])
        hits = triangle.all_hits(info, prepared, tree.id_base)
        best = triangle.closest(hits)
        results = {}
        for policy in policies:
            results[policy] = traverse.traverse(
                ray, tree.mem, tree.root,
                lambda first, count, hits=hits:
                    triangle.leaf_closest(hits, first, count),
                policy=policy,
                init_best=best if policy == "oracle" else None, **options)
        runs.append((best, results))
    return runs


def as_hit(result):
    if result.status != formats.STATUS_HIT:
        return None
    return (result.prim, result.t)


def random_rays(rng, n, lo, hi, aim=None):
    rays = []
    for i in range(n):
        origin = [rng.uniform(lo, hi) for _ in range(3)]
        if aim:
            direction = [rng.uniform(-aim, aim) - origin[a] for a in range(3)]
        else:
            direction = unit(rng)
        tmax = rng.choice([INF, formats.f32_bits(rng.uniform(1, 80))])
        rays.append(make_ray(origin, direction, formats.f32_bits(1e-3), tmax,
                             i))
    return rays


@pytest.mark.parametrize("mode,seed", [("sah", 1), ("median", 2),
                                       ("random", 3), ("random", 4)])
def test_traversal_equals_brute_force(mode, seed):
    rng = random.Random(seed)
    triangles = bvh.random_triangles(rng, rng.randint(150, 300), lo=-20,
                                     hi=20, size=rng.uniform(2, 8))
    id_base = rng.choice([0, 0x1FFF0, (1 << 32) - len(triangles)])
    tree = bvh.build_bvh(triangles, rng, mode=mode,
                         leaf_max=rng.randint(1, 6),
                         leaf_stop=rng.uniform(0.5, 1), shuffle=True,
                         id_base=id_base)
    assert tree.depth <= bvh.MAX_INNER_LEVEL
    rays = random_rays(rng, 60, -30, 30, aim=15)
    hit_rays = 0
    for best, results in run(tree, rays):
        hit_rays += best is not None
        for policy, result in results.items():
            assert result.status != formats.STATUS_ERROR
            assert as_hit(result) == best, policy
    print("%s tree of %d nodes: %d of %d rays hit" % (mode, len(tree.lines),
                                                       hit_rays, len(rays)))
    assert hit_rays > 10


def test_restart_and_overflow_exercised():
    rng = random.Random(21)
    triangles = bvh.random_triangles(rng, 600, lo=-15, hi=15, size=5)
    tree = bvh.build_bvh(triangles, rng, mode="random", leaf_max=2,
                         leaf_stop=0.7, shuffle=True)
    assert bvh.inner_last_beside_leaf(tree.nodes[0]) > 5
    rays = random_rays(rng, 40, -25, 25, aim=10)
    restarted = 0
    dropped = 0
    spilled = 0
    for best, results in run(tree, rays):
        for policy, result in results.items():
            assert as_hit(result) == best, policy
        counters = results["eager"].counters
        restarted += counters.restarts > 0
        dropped += counters.drops > 0
        spilled += counters.leaf_spills > 0
        assert counters.max_stack <= traverse.STACK_DEPTH
    print("rays restarted %d, dropped %d, spilled %d" % (restarted, dropped,
                                                          spilled))
    assert restarted > 10 and dropped > 10 and spilled > 10


def test_depth_limit():
    rng = random.Random(23)
    for levels in (16, 17):
        root, triangles = bvh.chain_tree(rng, levels)
        tree = bvh.Bvh(root, triangles)
        assert tree.depth == levels - 1
        rays = [make_ray([rng.uniform(-0.004, 0.004) for _ in range(3)],
                         unit(rng), formats.f32_bits(1e-3), INF, i)
                for i in range(15)]
        for best, results in run(tree, rays):
            for policy, result in results.items():
                if levels == 17:
                    assert result.status == formats.STATUS_ERROR, policy
                    assert result.word(0) >> 14 & formats.M32 == 0
                else:
                    assert as_hit(result) == best, policy


# Spilled leaf under a restart carry

def leaf_drop_tree(depth, next_slot=3):
    """Nodes with leaves in three slots and the next node in next_slot.

    The ray of drop_ray meets every box. The only triangles it hits are the
    root's third leaf, which is the closest, and one in the deepest node, so
    no early hit culls the walk.
    """
    triangles = []

    def wall(x, hit):
        if hit:
            triangles.append(((x, -5.0, -5.0), (x, 9.0, -5.0),
                              (x, -5.0, 9.0)))
        else:
            # Span the ray with the box but not the triangle (y + z <= 0)
            triangles.append(((x, 5.0, -5.0), (x, -5.0, 5.0),
                              (x, -5.0, -5.0)))
        return [len(triangles) - 1]

    node = bvh.Inner([bvh.Leaf(wall(30.0 + k, k == 3)) for k in range(4)])
    for level in range(depth - 1, -1, -1):
        leaves = [bvh.Leaf(wall(20.0 + level, False)),
                  bvh.Leaf(wall(25.0 + level, False)),
                  bvh.Leaf(wall(1.0 if level == 0 else 10.0 + level,
                                level == 0))]
        leaves.insert(next_slot, node)
        node = bvh.Inner(leaves)
    bvh.compute_boxes(node, triangles)
    return bvh.Bvh(node, triangles)


def drop_ray():
    return make_ray([0.0, 0.0, 0.0], [1.0, 0.01, 0.013],
                    formats.f32_bits(1e-3), INF, 0)


def root_leaf_first(tree, c):
    pointer = (tree.lines[0] >> (312 + 48 * c)) & formats.M48
    return formats.ptr_unpack(pointer)["first"]


def test_leaf_drop_tree_setup():
    tree = leaf_drop_tree(4)
    assert bvh.inner_last_beside_leaf(tree.nodes[0]) == 4
    ((best, results),) = run(tree, [drop_ray()], policies=("eager", "lazy"),
                             leaves_on_top=False)
    assert best[0] == root_leaf_first(tree, 2)
    assert results["eager"].counters.drops > 0
    assert results["lazy"].counters.drops > 0


def test_spilled_leaf_kept_on_top():
    tree = leaf_drop_tree(4)
    ((best, results),) = run(tree, [drop_ray()])
    for policy, result in results.items():
        print("%s: %s" % (policy, result.counters.as_dict()))
        assert as_hit(result) == best, policy
        assert result.counters.drops == 0
    assert results["eager"].counters.leaf_spills > 0
    assert results["lazy"].counters.leaf_spills > 0


@pytest.mark.parametrize("policy", ["eager", "lazy"])
def test_older_node_step_loses_spilled_leaf(policy):
    # Show that the check fails when spilled leaves go under the siblings
    tree = leaf_drop_tree(4)
    ((best, results),) = run(tree, [drop_ray()], policies=(policy,),
                             leaves_on_top=False)
    assert best is not None
    assert as_hit(results[policy]) != best


def test_older_node_step_with_next_node_first():
    # The loss needs the restart to carry past the node with the leaf
    tree = leaf_drop_tree(4, next_slot=0)
    assert bvh.inner_last_beside_leaf(tree.nodes[0]) == 0
    ((best, results),) = run(tree, [drop_ray()], leaves_on_top=False)
    assert results["lazy"].counters.drops > 0
    for policy, result in results.items():
        assert as_hit(result) == best, policy
