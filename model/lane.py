# Clip and setup lane

from dataclasses import dataclass, field

from fp32 import f2fix, fabs, fadd, fge, fgt, flt, fmul, fneg, frcp, from_float

FIX_MASK = 0xFFFFFF
BIN_SHIFT = 14
BINS_PER_SIDE = 16
VIEWPORT_SIZE = 1 << 18
ALL_BINS = tuple(range(BINS_PER_SIDE * BINS_PER_SIDE))

FLAG_EOB = 0x01
FLAG_CULL_BACK = 0x02
FLAG_CULL_FRONT = 0x04
CARRIED_FLAGS = 0x07

OUTCODES = ("L", "R", "D", "U", "N", "F")


@dataclass(frozen=True)
class Plane:
    """One viewport's plane-table entry, FP32 bit patterns."""
    a: int
    b: int
    sx: int
    sy: int
    ox: int
    oy: int


def make_plane(a, b, sx, sy, ox, oy):
    """Plane from Python floats, each exactly representable in FP32."""
    return Plane(*(from_float(value) for value in (a, b, sx, sy, ox, oy)))


@dataclass
class Vertex:
    x: int
    y: int
    z: int
    w: int
    wp: int = 0
    codes: dict = field(default_factory=dict)
    guard: bool = False
    reciprocal: int = 0
    fx: int = 0
    fy: int = 0
    zs: int = 0
    xh: int = 0
    yh: int = 0


@dataclass
class PairResult:
    viewport: int
    eob: bool
    kind: str
    reason: str = ""
    vertices: list = field(default_factory=list)
    area2: int = 0
    box: tuple = ()
    reserve: int = 0
    edges: tuple = ()
    hits: tuple = ()
    records: tuple = ()

    @property
    def need(self):
        return len(self.records)


def null_token(viewport, eob, reason):
    return PairResult(viewport=viewport, eob=eob, kind="null", reason=reason)


def setup_vertex(x, y, z, w, plane, guard_x, guard_y):
    vertex = Vertex(x, y, z, w)

    # lens w'
    wp = fadd(fadd(w, fmul(plane.a, x)), fmul(plane.b, y))
    vertex.wp = wp

    # outcodes
    vertex.codes = {
        "L": flt(x, fneg(wp)),
        "R": fgt(x, wp),
        "D": flt(y, fneg(wp)),
        "U": fgt(y, wp),
        "N": not (fge(z, 0) and fgt(wp, 0)),
        "F": fgt(z, wp),
    }

    # guard band
    vertex.guard = fgt(fabs(x), fmul(guard_x, wp)) or fgt(fabs(y), fmul(guard_y, wp))

    # projection to 16.8 fixed point
    r = frcp(wp)
    vertex.reciprocal = r
    vertex.fx = f2fix(fadd(fmul(fmul(x, plane.sx), r), plane.ox))
    vertex.fy = f2fix(fadd(fmul(fmul(y, plane.sy), r), plane.oy))
    vertex.zs = fmul(z, r)

    # homogeneous screen coordinates
    vertex.xh = fadd(fmul(x, plane.sx), fmul(plane.ox, wp))
    vertex.yh = fadd(fmul(y, plane.sy), fmul(plane.oy, wp))
    return vertex


def ordinary_record(vertices, primitive_id):
    record = 0
    for index, vertex in enumerate(vertices):
        record |= (vertex.fx & FIX_MASK) << (48 * index)
        record |= (vertex.fy & FIX_MASK) << (48 * index + 24)
        record |= vertex.zs << (144 + 32 * index)
    record |= primitive_id << 240
    return record


def homogeneous_quad(vertex):
    return vertex.xh | (vertex.yh << 32) | (vertex.z << 64) | (vertex.wp << 96)


def extended_records(vertices, primitive_id, flags):
    """Two records. The clip z goes out as received, flags [7:3] are not carried."""
    first = homogeneous_quad(vertices[0]) | (homogeneous_quad(vertices[1]) << 128)
    second = homogeneous_quad(vertices[2])
    second |= primitive_id << 128
    second |= (flags & CARRIED_FLAGS) << 144
    return first, second


def clamp_bin(value):
    return min(max(value >> BIN_SHIFT, 0), BINS_PER_SIDE - 1)


def edge_equations(vertices, area2):
    s = 1 if area2 > 0 else -1
    edges = []
    for i, j in ((0, 1), (1, 2), (2, 0)):
        a = s * (vertices[i].fy - vertices[j].fy)
        b = s * (vertices[j].fx - vertices[i].fx)
        c = -(a * vertices[i].fx + b * vertices[i].fy)
        edges.append((a, b, c))
    return tuple(edges)


def square_passes(edges, x0, y0, x1, y1):
    """Largest E over the corners of [x0, x1] x [y0, y1] is >= 0 for every edge."""
    for a, b, c in edges:
        x = x1 if a > 0 else x0
        y = y1 if b > 0 else y0
        if a * x + b * y + c < 0:
            return False
    return True


def bin_hits(edges, box, bx, by):
    bx0, bx1, by0, by1 = box
    if not (bx0 <= bx <= bx1 and by0 <= by <= by1):
        return False
    return square_passes(edges, bx << BIN_SHIFT, by << BIN_SHIFT,
                         (bx + 1) << BIN_SHIFT, (by + 1) << BIN_SHIFT)


def setup_pair(corners, plane, guard_x, guard_y, flags, primitive_id, viewport, eob):
    """corners: three (x, y, z, w) FP32 tuples. Returns the lane's result for one pair."""
    vertices = [setup_vertex(x, y, z, w, plane, guard_x, guard_y) for x, y, z, w in corners]

    # trivial reject
    for code in OUTCODES:
        if all(vertex.codes[code] for vertex in vertices):
            return null_token(viewport, eob, "reject")

    # extended pair
    if any(vertex.codes["N"] or vertex.guard for vertex in vertices):
        return PairResult(viewport=viewport, eob=eob, kind="extended", vertices=vertices,
                          box=(0, BINS_PER_SIDE - 1, 0, BINS_PER_SIDE - 1), reserve=256,
                          hits=ALL_BINS, records=extended_records(vertices, primitive_id, flags))

    # area and facing
    v0, v1, v2 = vertices
    area2 = (v1.fx - v0.fx) * (v2.fy - v0.fy) - (v2.fx - v0.fx) * (v1.fy - v0.fy)
    if area2 == 0:
        return null_token(viewport, eob, "zero_area")
    if flags & FLAG_CULL_BACK and area2 < 0:
        return null_token(viewport, eob, "cull")
    if flags & FLAG_CULL_FRONT and area2 > 0:
        return null_token(viewport, eob, "cull")

    # pixel box
    xs = [vertex.fx for vertex in vertices]
    ys = [vertex.fy for vertex in vertices]
    if max(xs) < 0 or min(xs) >= VIEWPORT_SIZE or max(ys) < 0 or min(ys) >= VIEWPORT_SIZE:
        return null_token(viewport, eob, "outside")

    # bin box and hits
    box = (clamp_bin(min(xs)), clamp_bin(max(xs)), clamp_bin(min(ys)), clamp_bin(max(ys)))
    reserve = (box[1] - box[0] + 1) * (box[3] - box[2] + 1)
    edges = edge_equations(vertices, area2)
    hits = tuple(by * BINS_PER_SIDE + bx
                 for by in range(box[2], box[3] + 1)
                 for bx in range(box[0], box[1] + 1)
                 if bin_hits(edges, box, bx, by))
    return PairResult(viewport=viewport, eob=eob, kind="ordinary", vertices=vertices,
                      area2=area2, box=box, reserve=reserve, edges=edges, hits=hits,
                      records=(ordinary_record(vertices, primitive_id),))


def block_passes(edges, box, bx, by, size):
    """Test of a size x size block of bins, clipped to the box, with the bin test's corner rule."""
    bx0, bx1, by0, by1 = box
    left = max(bx, bx0)
    right = min(bx + size - 1, bx1)
    bottom = max(by, by0)
    top = min(by + size - 1, by1)
    if left > right or bottom > top:
        return False
    return square_passes(edges, left << BIN_SHIFT, bottom << BIN_SHIFT,
                         (right + 1) << BIN_SHIFT, (top + 1) << BIN_SHIFT)


def first_hit_descent(edges, box):
    """Descent over 8x8, 4x4 and 2x2 blocks, first passing block in raster order at each level.

    Returns (group origin, steps) or None. Raises if a passing block has no passing child,
    which would force the walker to backtrack.
    """
    origin = (0, 0)
    size = 16
    steps = 0
    while size > 2:
        size //= 2
        children = [(origin[0] + dx, origin[1] + dy) for dy in (0, size) for dx in (0, size)]
        passing = [child for child in children
                   if block_passes(edges, box, child[0], child[1], size)]
        steps += 1
        if not passing:
            if size == 8:
                return None
            raise AssertionError("descent would backtrack below block %r" % (origin,))
        origin = passing[0]
    return origin, steps
