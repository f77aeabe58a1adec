# Protea-RTT scenes and BVH builder
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import formats  # noqa: E402

DEFAULT_BASE = 0x80_0000_1000
MAX_INNER_LEVEL = 15


def f32r(x):
    """Round a float to the nearest binary32 value, kept as a float."""
    return formats.bits_f32(formats.f32_bits(x))


# Scenes

def random_triangles(rng, n, lo=-50.0, hi=50.0, size=4.0):
    triangles = []
    for _ in range(n):
        center = [rng.uniform(lo, hi) for _ in range(3)]
        triangles.append(tuple(tuple(f32r(center[a] + rng.uniform(-size, size))
                                     for a in range(3)) for _ in range(3)))
    return triangles


def sphere_triangles(center, radius, rings, segments):
    points = {}

    def point(i, j):
        if (i, j) not in points:
            theta = math.pi * i / rings
            phi = 2 * math.pi * (j % segments) / segments
            unit = (math.sin(theta) * math.cos(phi), math.cos(theta),
                    math.sin(theta) * math.sin(phi))
            points[(i, j)] = tuple(f32r(center[a] + radius * v)
                                   for a, v in enumerate(unit))
        return points[(i, j)]

    triangles = []
    for i in range(rings):
        for j in range(segments):
            a = point(i, j)
            b = point(i + 1, j)
            c = point(i + 1, j + 1)
            d = point(i, j + 1)
            if i > 0:
                triangles.append((a, b, d))
            if i < rings - 1:
                triangles.append((b, c, d))
    return triangles


def clustered_scene(rng, n_target=2500, room=False):
    """A ground, spheres, clusters of small triangles and long slivers.

    With room, four walls and a ceiling are added around it, and n_target
    counts the triangles beside them.
    """
    triangles = []

    # Add the walls and the ceiling
    if room:
        height = 40.0
        tiles = 8
        for i in range(tiles):
            for j in range(tiles):
                u0 = -48.0 + i * 12.0
                u1 = -48.0 + (i + 1) * 12.0
                v0 = j * height / tiles
                v1 = (j + 1) * height / tiles
                w0 = -48.0 + j * 12.0
                w1 = -48.0 + (j + 1) * 12.0
                quads = [
                    [(u0, v0, 48.0), (u1, v0, 48.0), (u1, v1, 48.0),
                     (u0, v1, 48.0)],
                    [(u0, v0, -48.0), (u0, v1, -48.0), (u1, v1, -48.0),
                     (u1, v0, -48.0)],
                    [(48.0, v0, u0), (48.0, v1, u0), (48.0, v1, u1),
                     (48.0, v0, u1)],
                    [(-48.0, v0, u0), (-48.0, v0, u1), (-48.0, v1, u1),
                     (-48.0, v1, u0)],
                    [(u0, height, w0), (u1, height, w0), (u1, height, w1),
                     (u0, height, w1)],
                ]
                for a, b, c, d in quads:
                    triangles.append((a, b, c))
                    triangles.append((a, c, d))

    # Tile the ground at y = 0
    grid = 16
    step = 6.0
    for i in range(grid):
        for j in range(grid):
            x0 = -48.0 + i * step
            z0 = -48.0 + j * step
            a = (x0, 0.0, z0)
            b = (x0 + step, 0.0, z0)
            c = (x0 + step, 0.0, z0 + step)
            d = (x0, 0.0, z0 + step)
            triangles.append((a, b, c))
            triangles.append((a, c, d))

    # Place the spheres
    for _ in range(8):
        radius = rng.uniform(2.0, 8.0)
        center = (rng.uniform(-40, 40), radius + rng.uniform(0, 10),
                  rng.uniform(-40, 40))
        triangles += sphere_triangles(center, radius, rng.randint(6, 10),
                                      rng.randint(8, 14))

    # Scatter clusters of small triangles
    room_count = len(triangles) if room else 0
    while len(triangles) - room_count < n_target - 40:
        center = (rng.uniform(-40, 40), rng.uniform(1, 30),
                  rng.uniform(-40, 40))
        for _ in range(min(150, n_target - 40 - len(triangles) + room_count)):
            p = [center[a] + rng.gauss(0, 3.0) for a in range(3)]
            triangles.append(tuple(tuple(f32r(p[a] + rng.uniform(-0.8, 0.8))
                                         for a in range(3)) for _ in range(3)))

    # Stretch slivers across the scene
    for _ in range(40):
        p = [rng.uniform(-45, 45), rng.uniform(0, 30), rng.uniform(-45, 45)]
        q = [rng.uniform(-45, 45), rng.uniform(0, 30), rng.uniform(-45, 45)]
        r = [p[a] + rng.uniform(-0.3, 0.3) for a in range(3)]
        triangles.append(tuple(tuple(f32r(v[a]) for a in range(3))
                               for v in (p, q, r)))
    return triangles


def cube_grid_scene(rng, n=5, size=2.0, gap=2.0):
    """Axis-aligned cubes on a grid, so box faces lie in triangle planes."""
    triangles = []
    for i in range(n):
        for j in range(n):
            for k in range(2):
                if rng.random() < 0.25:
                    continue
                lo = (i * (size + gap), k * (size + gap), j * (size + gap))
                hi = tuple(v + size for v in lo)
                triangles += cube_triangles(lo, hi)
    return triangles


def cube_triangles(lo, hi):
    corners = [(x, y, z) for x in (lo[0], hi[0]) for y in (lo[1], hi[1])
               for z in (lo[2], hi[2])]
    faces = [(0, 1, 3, 2), (4, 6, 7, 5), (0, 4, 5, 1), (2, 3, 7, 6),
             (0, 2, 6, 4), (1, 5, 7, 3)]
    triangles = []
    for a, b, c, d in faces:
        triangles.append((corners[a], corners[b], corners[c]))
        triangles.append((corners[a], corners[c], corners[d]))
    return triangles


# Tree

class Leaf:
    __slots__ = ("prims", "lo", "hi", "first")

    def __init__(self, prims):
        assert 1 <= len(prims) <= 15
        self.prims = prims
        self.first = None


class Inner:
    __slots__ = ("children", "lo", "hi", "addr", "level")

    def __init__(self, children):
        assert len(children) == 4
        self.children = children
        self.addr = None
        self.level = None


def triangle_box(triangle):
    return (tuple(min(v[a] for v in triangle) for a in range(3)),
            tuple(max(v[a] for v in triangle) for a in range(3)))


def union(boxes):
    boxes = list(boxes)
    return (tuple(min(box[0][a] for box in boxes) for a in range(3)),
            tuple(max(box[1][a] for box in boxes) for a in range(3)))


def compute_boxes(node, triangles):
    if isinstance(node, Leaf):
        node.lo, node.hi = union(triangle_box(triangles[i])
                                 for i in node.prims)
        return
    boxes = []
    for child in node.children:
        if child is not None:
            compute_boxes(child, triangles)
            boxes.append((child.lo, child.hi))
    node.lo, node.hi = union(boxes)


class Builder:
    """Top-down four-wide builder.

    Each node is split by two levels of binary splits: binned SAH ("sah"),
    median ("median"), or random halves ("random"), which make sibling boxes
    overlap so that a ray meets most of them. A group of at most leaf_max
    primitives stops splitting with the chance leaf_stop, so values below 1
    give smaller leaves. With shuffle, the children take random slots.
    """

    def __init__(self, rng, mode="sah", leaf_max=4, leaf_stop=1.0,
                 shuffle=False, max_inner_level=MAX_INNER_LEVEL):
        self.rng = rng
        self.mode = mode
        self.leaf_max = leaf_max
        self.leaf_stop = leaf_stop
        self.shuffle = shuffle
        self.max_inner_level = max_inner_level

    def build(self, triangles):
        self.triangles = triangles
        self.centers = [tuple(sum(v[a] for v in t) / 3 for a in range(3))
                        for t in triangles]
        root = self.node(list(range(len(triangles))), 0)
        compute_boxes(root, triangles)
        return root

    def node(self, prims, level):
        # Split twice into up to four groups
        groups = [prims]
        for _ in range(2):
            split = []
            for group in groups:
                if len(group) <= 1 or (len(group) <= self.leaf_max and
                                       self.rng.random() < self.leaf_stop):
                    split.append(group)
                else:
                    split += self.split_two(group)
            groups = split
        if len(groups) == 1 and level > 0:
            raise AssertionError("node with a single child group")

        # Make a leaf or a node of each group
        children = []
        for group in groups:
            if len(group) <= min(self.leaf_max, 15) or \
                    level + 1 > self.max_inner_level:
                if len(group) > 15:
                    raise ValueError("tree deeper than the inner level limit")
                children.append(Leaf(group))
            else:
                children.append(self.node(group, level + 1))
        slots = children + [None] * (4 - len(children))
        if self.shuffle:
            self.rng.shuffle(slots)
        return Inner(slots)

    def split_two(self, prims):
        if self.mode == "random":
            order = list(prims)
            self.rng.shuffle(order)
            half = len(order) // 2
            return [order[:half], order[half:]]
        lo = [min(self.centers[i][a] for i in prims) for a in range(3)]
        hi = [max(self.centers[i][a] for i in prims) for a in range(3)]
        axis = max(range(3), key=lambda a: hi[a] - lo[a])
        order = sorted(prims, key=lambda i: (self.centers[i][axis], i))
        if self.mode == "sah" and hi[axis] > lo[axis]:
            k = self.sah_split(order, axis, lo[axis], hi[axis])
            if k is not None:
                return [order[:k], order[k:]]
        half = len(order) // 2
        return [order[:half], order[half:]]

    def sah_split(self, order, axis, lo, hi):
        bin_count = 16
        bins = [[] for _ in range(bin_count)]
        for i in order:
            b = min(bin_count - 1,
                    int((self.centers[i][axis] - lo) / (hi - lo) * bin_count))
            bins[b].append(i)

        def area(prims):
            if not prims:
                return 0.0
            low, high = union(triangle_box(self.triangles[i]) for i in prims)
            size = [high[a] - low[a] for a in range(3)]
            return size[0] * size[1] + size[1] * size[2] + size[2] * size[0]

        best = None
        best_k = None
        left = []
        for b in range(bin_count - 1):
            left = left + bins[b]
            if not left or len(left) == len(order):
                continue
            right = [i for later in bins[b + 1:] for i in later]
            cost = area(left) * len(left) + area(right) * len(right)
            if best is None or cost < best:
                best = cost
                best_k = len(left)
        return best_k


# Layout and quantization

class Bvh:
    """A laid-out BVH.

    The nodes are placed breadth first at line addresses base + i (lines,
    mem), and the leaves take contiguous primitive ids depth first from
    id_base, with the triangles reordered to match (tris[i] is primitive
    id_base + i).
    """

    def __init__(self, root, triangles, base=DEFAULT_BASE, id_base=0):
        self.base = base
        self.id_base = id_base

        # Place the nodes breadth first
        order = []
        queue = [(root, 0)]
        while queue:
            following = []
            for node, level in queue:
                node.addr = base + len(order)
                node.level = level
                order.append(node)
                for child in node.children:
                    if isinstance(child, Inner):
                        following.append((child, level + 1))
            queue = following
        self.nodes = order
        self.depth = max(node.level for node in order)

        # Number the primitives depth first
        placed = []
        self.assign(root, triangles, placed)
        assert id_base + len(placed) - 1 <= formats.M32
        self.tris = placed
        self.root = root.addr
        self.lines = [self.line(node) for node in order]
        self.mem = {node.addr: line for node, line in zip(order, self.lines)}

    def assign(self, node, triangles, placed):
        for child in node.children:
            if isinstance(child, Leaf):
                child.first = self.id_base + len(placed)
                placed.extend(triangles[i] for i in child.prims)
            elif child is not None:
                self.assign(child, triangles, placed)

    def line(self, node):
        boxes = []
        pointers = []
        for child in node.children:
            if child is None:
                boxes.append(None)
                pointers.append(0)
                continue
            boxes.append((child.lo, child.hi))
            if isinstance(child, Leaf):
                pointers.append(formats.ptr_leaf(child.first,
                                                 len(child.prims)))
            else:
                pointers.append(formats.ptr_inner(child.addr))
        p, e, q_lo, q_hi = formats.quantize_boxes(boxes)
        return formats.node_pack(p, e, q_lo, q_hi, pointers)


def inner_last_beside_leaf(root):
    """Count the nodes with a leaf child and an inner child in slot 3.

    A restart that carries past such a node finds its leaves only on the
    first walk, so these nodes test where spilled leaves go on the stack.
    """
    count = 0
    stack = [root]
    while stack:
        node = stack.pop()
        if isinstance(node.children[3], Inner) and \
                any(isinstance(child, Leaf) for child in node.children):
            count += 1
        stack += [child for child in node.children
                  if isinstance(child, Inner)]
    return count


def build_bvh(triangles, rng, base=DEFAULT_BASE, id_base=0, **options):
    root = Builder(rng, **options).build(triangles)
    return Bvh(root, triangles, base, id_base)


# Deliberate shapes

def chain_tree(rng, levels, shell_triangles=3, radius=100.0, shrink=0.6):
    """A chain of nested nodes at levels 0 to levels - 1 around the origin.

    Node k holds up to three leaves in the low slots and the next node in
    slot 3. Its triangles lie between radius r_(k+1) and r_k, where
    r_k = radius * shrink^k. The last node holds only leaves, with triangles
    on all six sides of the origin, so a ray from near the origin is inside
    every chain box and reaches the last level whatever it hits on the way.
    Returns (root, triangles).
    """
    triangles = []

    def shell(k, n, directions=None):
        r_out = radius * shrink ** k
        r_in = radius * shrink ** (k + 1)
        prims = []
        for j in range(n):
            if directions:
                d = directions[j]
            else:
                d = [rng.gauss(0, 1) for _ in range(3)]
            norm = math.sqrt(sum(x * x for x in d))
            r = rng.uniform(r_in * 1.05, r_out * 0.95)
            center = [x / norm * r for x in d]
            spread = r * 0.6
            prims.append(len(triangles))
            triangles.append(tuple(tuple(f32r(center[a] +
                                              rng.uniform(-spread, spread))
                                         for a in range(3)) for _ in range(3)))
        return prims

    node = None
    for k in range(levels - 1, -1, -1):
        slots = []
        if node is None:
            # Surround the origin on all six sides
            axes = [[s if b == a else 0.0 for b in range(3)]
                    for a in range(3) for s in (1.0, -1.0)]
            for group in (axes[0:2], axes[2:4], axes[4:5], axes[5:6]):
                slots.append(Leaf(shell(k, len(group), group)))
        else:
            for _ in range(rng.randint(1, 3)):
                slots.append(Leaf(shell(k, rng.randint(1, shell_triangles))))
        slots += [None] * (4 - len(slots))
        if node is not None:
            slots[3] = node
        node = Inner(slots)
    compute_boxes(node, triangles)
    return node, triangles
