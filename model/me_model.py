# ----------------------------------------------------------------------------
# me_model.py  Reference model of the motion search
# ----------------------------------------------------------------------------
STRIP_STARTS = (-32, -16, 0, 16)
DY_MIN = -16
DY_MAX = 15


def strip_index(dy, sx):
    return (dy + 16) * 4 + (sx + 32) // 16


def strip_dy(strip):
    return strip // 4 - 16


def strip_sx(strip):
    return (strip % 4) * 16 - 32


def strip_key(strip):
    dy = strip_dy(strip)
    sx = strip_sx(strip)
    outer = 1 if sx in (-32, 16) else 0
    return (abs(dy) + 8 * outer, outer, dy < 0, sx < 0)


def strip_order():
    return sorted(range(128), key=strip_key)


def positions(strip):
    if strip_sx(strip) < 0:
        return list(range(15, -1, -1))
    return list(range(16))


def center_out():
    """Every candidate (dx, dy) in center-out order."""
    order = []
    for strip in strip_order():
        sx = strip_sx(strip)
        dy = strip_dy(strip)
        for p in positions(strip):
            order.append((sx + p, dy))
    return order
