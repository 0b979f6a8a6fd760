# Exact triangle clipping


def clip_halfspace(polygon, axis, value, keep_low):
    """Part of a convex polygon (Fraction points) on one side of a plane."""
    result = []
    for i, p in enumerate(polygon):
        q = polygon[(i + 1) % len(polygon)]
        p_in = p[axis] <= value if keep_low else p[axis] >= value
        q_in = q[axis] <= value if keep_low else q[axis] >= value
        if p_in:
            result.append(p)
        if p_in != q_in:
            t = (value - p[axis]) / (q[axis] - p[axis])
            result.append(tuple(p[j] + t * (q[j] - p[j]) for j in range(3)))
    return result


def exact_part(triangle, low, high):
    """Box (min, max) of the triangle inside [low, high], None where a bound is open."""
    polygon = [tuple(v) for v in triangle]
    for a in range(3):
        if low[a] is not None:
            polygon = clip_halfspace(polygon, a, low[a], False)
        if high[a] is not None:
            polygon = clip_halfspace(polygon, a, high[a], True)
        if not polygon:
            return None
    return (tuple(min(p[a] for p in polygon) for a in range(3)),
            tuple(max(p[a] for p in polygon) for a in range(3)))
