# ---------------------------------------------------------------
# spare_sites.py : centres of the spare cell groups
# ---------------------------------------------------------------

import heapq
import sys


def read_cells(path):
    cells = []
    with open(path) as source:
        for line in source:
            x, y, area = line.split()
            cells.append((float(x), float(y), float(area)))
    if not cells:
        sys.exit("spare_sites: no standard cells in " + path)
    return cells


def bin_cells(cells, pitch):
    bins = {}
    for x, y, area in cells:
        key = (int(x // pitch), int(y // pitch))
        sum_x, sum_y, sum_area, count = bins.get(key, (0.0, 0.0, 0.0, 0))
        bins[key] = (sum_x + x * area, sum_y + y * area, sum_area + area, count + 1)
    keys = sorted(bins)
    centres = [(bins[k][0] / bins[k][2], bins[k][1] / bins[k][2]) for k in keys]
    areas = [bins[k][2] for k in keys]
    return keys, centres, areas


def reach(keys, centres, pitch, radius):
    index = {key: number for number, key in enumerate(keys)}
    span = int(radius // pitch) + 2
    covers = []
    for number, (bx, by) in enumerate(keys):
        x0, y0 = centres[number]
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                other = index.get((bx + dx, by + dy))
                if other is None:
                    continue
                x1, y1 = centres[other]
                if abs(x1 - x0) + abs(y1 - y0) <= radius:
                    found.append(other)
        covers.append(found)
    return covers


def greedy(covers, weights, demand, chosen, limit):
    # Lazy greedy cover: a site's gain is the weight of the bins it reaches
    # whose demand is still open
    heap = [(-sum(weights[b] for b in covers[s] if demand[b] > 0), s) for s in range(len(covers))]
    heapq.heapify(heap)
    while heap and len(chosen) < limit:
        gain, site = heapq.heappop(heap)
        fresh = sum(weights[b] for b in covers[site] if demand[b] > 0)
        if fresh <= 0:
            continue
        if fresh < -gain:
            heapq.heappush(heap, (-fresh, site))
            continue
        chosen.append(site)
        for b in covers[site]:
            demand[b] -= 1
    return chosen


def lattice(keys, centres, covers, pitch, radius, shift_x, shift_y):
    # Points of a checkerboard lattice of pitch radius reach every point of
    # the plane within radius. Each point that has cells nearer to it than
    # to any other takes the bin nearest to it, and a greedy pass covers
    # what the shifts leave open.
    owners = {}
    for number, (x, y) in enumerate(centres):
        u = (x - shift_x + y - shift_y) / (2 * radius)
        v = (x - shift_x - y + shift_y) / (2 * radius)
        cell = (round(u), round(v))
        lattice_x = shift_x + (cell[0] + cell[1]) * radius
        lattice_y = shift_y + (cell[0] - cell[1]) * radius
        distance = abs(x - lattice_x) + abs(y - lattice_y)
        best = owners.get(cell)
        if best is None or distance < best[0]:
            owners[cell] = (distance, number)
    chosen = sorted(number for distance, number in owners.values())
    demand = [1] * len(keys)
    for site in chosen:
        for b in covers[site]:
            demand[b] -= 1
    return greedy(covers, [1.0] * len(keys), demand, chosen, len(keys))


def prune(covers, chosen, count):
    # Sites whose bins all have another site are dropped, the last first
    hits = [0] * count
    for site in chosen:
        for b in covers[site]:
            hits[b] += 1
    kept = []
    for site in reversed(chosen):
        if all(hits[b] > 1 for b in covers[site]):
            for b in covers[site]:
                hits[b] -= 1
        else:
            kept.append(site)
    return list(reversed(kept))


def main():
    cells_file, radius, target, limit, pitch, output = sys.argv[1:7]
    radius, pitch = float(radius), float(pitch)
    target, limit = int(target), int(limit)

    cells = read_cells(cells_file)
    keys, centres, areas = bin_cells(cells, pitch)

    # Every bin of cells within the radius of one group
    covers = reach(keys, centres, pitch, radius)
    demand = [1] * len(keys)
    chosen = prune(covers, greedy(covers, [1.0] * len(keys), demand, [], len(keys)), len(keys))
    steps = 8
    for step_x in range(steps):
        for step_y in range(steps):
            trial = lattice(keys, centres, covers, pitch, radius,
                            2 * radius * step_x / steps, 2 * radius * step_y / steps)
            trial = prune(covers, trial, len(keys))
            if len(trial) < len(chosen):
                chosen = trial
    cover_count = len(chosen)
    if cover_count > limit:
        sys.exit("spare_sites: %d groups needed to cover the cells, limit %d" % (cover_count, limit))

    # The rest by cell area, at half the radius, where the cells are densest
    if target > cover_count:
        near = reach(keys, centres, pitch, radius / 2)
        demand = [1] * len(keys)
        for site in chosen:
            x0, y0 = centres[site]
            for b in near[site]:
                demand[b] = 0
        greedy(near, areas, demand, chosen, target)

    with open(output, "w") as sink:
        for site in chosen:
            sink.write("%.3f %.3f\n" % centres[site])
    print("spare_sites: %d bins, %d groups cover them at %.0f um, %d groups in all"
          % (len(keys), cover_count, radius, len(chosen)))


if __name__ == "__main__":
    main()
