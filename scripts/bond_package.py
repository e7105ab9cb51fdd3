import math

# PACKAGE
# The package drawing is not at hand, so these figures are assumed and must be confirmed
# against it: a 64-lead ceramic QFP with one bond shelf around a square cavity, the die
# centred in the cavity, and each side's 16 bond fingers centred on the side at an even
# pitch. Distances are in um from the centre of the package.
LEADS_PER_SIDE = 16
CAVITY_UM = 4300.0
FINGER_DISTANCE_UM = 2400.0  # bond point on each finger
FINGER_PITCH_UM = 280.0
FINGER_WIDTH_UM = 150.0
FINGER_LENGTH_UM = 500.0
FINGER_TIP_UM = 100.0  # from the inner end of a finger to its bond point

# BOND RULES
# Also assumed, for 25 um gold ball bonds. Lengths are in plan view.
MAX_WIRE_UM = 2500.0
MIN_ANGLE_DEG = 30.0  # between wire and pad edge

# Leads are numbered counter-clockwise seen from above, lead 1 at the north-west corner,
# so each side's leads run in this order of sides.
SIDES = ("west", "south", "east", "north")


def side_of_lead(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE]


def first_lead(side):
    return SIDES.index(side) * LEADS_PER_SIDE + 1


def wrap(lead):
    return (lead - 1) % (LEADS_PER_SIDE * len(SIDES)) + 1


def along(side, x, y):
    """Position along a side, counter-clockwise, from the side's middle."""
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def point(side, position, distance):
    return {"west": (-distance, -position), "south": (position, -distance),
            "east": (distance, position), "north": (-position, distance)}[side]


def finger(lead):
    index = (lead - 1) % LEADS_PER_SIDE
    position = (index - (LEADS_PER_SIDE - 1) / 2) * FINGER_PITCH_UM
    return point(side_of_lead(lead), position, FINGER_DISTANCE_UM)


def nearest_in_order(positions, leads):
    """Give each pad a lead, in order, with the least total offset along the side."""
    count, free = len(positions), len(leads)
    if count > free:
        raise ValueError(f"{count} pads for {free} free leads")
    cost = [[math.inf] * (free + 1) for _ in range(count + 1)]
    cost[0] = [0.0] * (free + 1)
    for i in range(1, count + 1):
        for j in range(i, free + 1):
            side = side_of_lead(leads[j - 1])
            offset = abs(positions[i - 1] - along(side, *finger(leads[j - 1])))
            cost[i][j] = min(cost[i][j - 1], cost[i - 1][j - 1] + offset)
    chosen = []
    j = free
    for i in range(count, 0, -1):
        while cost[i][j] == cost[i][j - 1]:
            j -= 1
        chosen.append(leads[j - 1])
        j -= 1
    return chosen[::-1]


def assign_leads(positions):
    """Leads for each side's pads, given as positions along the side in counter-clockwise order.

    A side with two pads more than leads bonds its first pad to the last lead of the side
    before it and its last pad to the first lead of the side after it, that is, to the leads
    next to the corners. The other sides take their remaining leads by nearest_in_order.
    """
    leads = {}
    for side in SIDES:
        count = len(positions[side])
        first = first_lead(side)
        if count == LEADS_PER_SIDE + 2:
            leads[side] = [wrap(first - 1)] + list(range(first, first + LEADS_PER_SIDE)) \
                + [wrap(first + LEADS_PER_SIDE)]
        elif count > LEADS_PER_SIDE:
            raise ValueError(f"{side} side has {count} pads, and only 16 or 18 can be bonded")
    taken = {lead for side_leads in leads.values() for lead in side_leads}
    for side in SIDES:
        if side not in leads:
            first = first_lead(side)
            free = [lead for lead in range(first, first + LEADS_PER_SIDE) if lead not in taken]
            leads[side] = nearest_in_order(positions[side], free)
    return leads


# WIRES
def wire(side, bond, lead):
    """Plan-view length and the angle to the pad edge of the wire from bond to a lead's finger."""
    end = finger(lead)
    dx, dy = end[0] - bond[0], end[1] - bond[1]
    parallel, normal = (abs(dy), abs(dx)) if side in ("west", "east") else (abs(dx), abs(dy))
    return math.hypot(dx, dy), math.degrees(math.atan2(normal, parallel))


def crossing(first, second):
    def turn(a, b, c):
        return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])

    (a, b), (c, d) = first, second
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0
