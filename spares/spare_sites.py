"""Sites of the spare groups, by region of the floorplan.

usage: spare_sites.py GEOMETRY.json SITES.txt

GEOMETRY holds the core box, the SRAM boxes by name (ch0 to ch3, sv0 to sv3),
the halo and the reach aimed at, all in um. SITES gets one line a group:
x, y and region. Reach is the length of the shortest path on a 5 um grid that
goes round the SRAMs and their halos, moving along x and y only, the way a
wire would run, since no wire crosses an SRAM strip north to south.
"""

import json
import sys
from collections import deque

STEP = 5.0


def grow(box, margin):
    x0, y0, x1, y1 = box
    return (x0 - margin, y0 - margin, x1 + margin, y1 + margin)


class Grid:
    def __init__(self, core, obstacles):
        self.x0, self.y0, x1, y1 = core
        self.columns = int((x1 - self.x0) // STEP)
        self.rows = int((y1 - self.y0) // STEP)
        self.free = [[True] * self.columns for _ in range(self.rows)]
        for box in obstacles:
            for row in range(self.rows):
                y = self.y0 + (row + 0.5) * STEP
                if not box[1] <= y <= box[3]:
                    continue
                for column in range(self.columns):
                    x = self.x0 + (column + 0.5) * STEP
                    if box[0] <= x <= box[2]:
                        self.free[row][column] = False

    def cell(self, x, y):
        column = min(max(int((x - self.x0) // STEP), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // STEP), 0), self.rows - 1)
        return row, column

    def centre(self, row, column):
        return self.x0 + (column + 0.5) * STEP, self.y0 + (row + 0.5) * STEP

    def nearest_free(self, x, y):
        start = self.cell(x, y)
        if self.free[start[0]][start[1]]:
            return start
        seen = {start}
        queue = deque([start])
        while queue:
            row, column = queue.popleft()
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if not (0 <= next_row < self.rows and 0 <= next_column < self.columns):
                    continue
                if (next_row, next_column) in seen:
                    continue
                if self.free[next_row][next_column]:
                    return next_row, next_column
                seen.add((next_row, next_column))
                queue.append((next_row, next_column))
        raise SystemExit("spare sites: no free area near ({:.0f}, {:.0f})".format(x, y))

    def distances(self, sources):
        far = float("inf")
        distance = [[far] * self.columns for _ in range(self.rows)]
        queue = deque()
        for row, column in sources:
            distance[row][column] = 0.0
            queue.append((row, column))
        while queue:
            row, column = queue.popleft()
            here = distance[row][column] + STEP
            for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                if not (0 <= next_row < self.rows and 0 <= next_column < self.columns):
                    continue
                if not self.free[next_row][next_column] or distance[next_row][next_column] <= here:
                    continue
                distance[next_row][next_column] = here
                queue.append((next_row, next_column))
        return distance


def main():
    geometry = json.load(open(sys.argv[1]))
    core = geometry["core"]
    sram = geometry["srams"]
    halo = geometry["halo"]
    reach = geometry["reach"]
    grid = Grid(core, [grow(box, halo) for box in sram.values()])

    # regions of the floorplan
    # The west column's bands and the demapper are split at the centres of
    # ch1 and ch2, the corridor lies between the halos of the west column and
    # of the soft-value rows, and the east region is the rest.
    west = core[0]
    column_east = max(sram[name][2] for name in ("ch0", "ch1", "ch2", "ch3")) + halo
    corridor_east = min(sram[name][0] for name in ("sv0", "sv1", "sv2", "sv3")) - halo
    column_middle = (west + column_east) / 2
    band_a_floor = (sram["ch1"][1] + sram["ch1"][3]) / 2
    band_b_ceiling = (sram["ch2"][1] + sram["ch2"][3]) / 2

    def region(x, y):
        if x >= corridor_east:
            return "east"
        if x >= column_east:
            return "corridor"
        half = "west" if x < column_middle else "east"
        if y > band_a_floor:
            return "band_A_" + half
        if y <= band_b_ceiling:
            return "band_B_" + half
        return "demapper"

    # seeds: the middle of each half band, two columns of groups in the
    # demapper column and one in the corridor, and in the east region rows a
    # reach apart with groups two reaches apart along each row, every other
    # row shifted by a reach, which in Manhattan distance covers the plane
    # with the fewest groups
    quarter = (column_east - west) / 4
    band_a = (sram["ch1"][3] + sram["ch0"][1]) / 2
    band_b = (sram["ch3"][3] + sram["ch2"][1]) / 2
    sites = [(west + quarter, band_a), (west + 3 * quarter, band_a),
             (west + quarter, band_b), (west + 3 * quarter, band_b)]
    demapper_south = sram["ch2"][3] + halo
    demapper_north = sram["ch1"][1] - halo
    rows = max(1, round((demapper_north - demapper_south) / reach))
    for index in range(rows):
        y = demapper_south + (index + 0.5) * (demapper_north - demapper_south) / rows
        sites += [(west + quarter, y), (west + 3 * quarter, y)]
    middle = (column_east + corridor_east) / 2
    rows = max(1, round((core[3] - core[1]) / reach))
    for index in range(rows):
        sites.append((middle, core[1] + (index + 0.5) * (core[3] - core[1]) / rows))
    east_south = sram["sv1"][3] + halo
    east_north = sram["sv0"][1] - halo
    rows = -(-(east_north - east_south) // reach)
    pitch = (east_north - east_south) / rows
    inset = 4 * STEP
    for index in range(int(rows) + 1):
        y = east_south + index * pitch
        x = corridor_east + inset + (pitch if index % 2 else 0)
        while x < core[2] + pitch / 2:
            sites.append((min(x, core[2]), y))
            x += 2 * pitch

    # each region's groups reach its cells round the SRAMs; a region whose
    # farthest free point lies beyond the reach gets a group there, at least
    # an inset inside the region so that legalization leaves it there
    cells = [grid.nearest_free(x, y) for x, y in sites]
    names = [region(*grid.centre(*cell)) for cell in cells]
    area = {}
    for row in range(grid.rows):
        for column in range(grid.columns):
            if grid.free[row][column]:
                area.setdefault(region(*grid.centre(row, column)), []).append((row, column))
    worst_overall = 0.0
    for name in sorted(area):
        while True:
            distance = grid.distances([cell for cell, owner in zip(cells, names) if owner == name])
            worst = max(((distance[row][column], (row, column)) for row, column in area[name]))
            if worst[0] <= reach:
                break
            row, column = worst[1]
            candidates = [cell for cell in area[name]
                          if abs(cell[0] - row) + abs(cell[1] - column) <= inset / STEP
                          and region(*grid.centre(cell[0] + inset / STEP, cell[1])) == name
                          and region(*grid.centre(cell[0] - inset / STEP, cell[1])) == name
                          and region(*grid.centre(cell[0], cell[1] + inset / STEP)) == name
                          and region(*grid.centre(cell[0], cell[1] - inset / STEP)) == name]
            cells.append(min(candidates or [worst[1]], key=lambda cell: abs(cell[0] - row) + abs(cell[1] - column)))
            names.append(name)
        worst_overall = max(worst_overall, worst[0])

    with open(sys.argv[2], "w") as output:
        for (row, column), name in zip(cells, names):
            x, y = grid.centre(row, column)
            output.write("{:.2f} {:.2f} {}\n".format(x, y, name))
    print("spare sites: {} groups, farthest free point {:.0f} um from a group of its region".format(len(cells), worst_overall))


if __name__ == "__main__":
    main()
