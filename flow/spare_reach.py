import collections

import numpy


class Reach:
    """Path lengths on Metal1 to Metal3 over a grid of the rows, with every macro and its halo blocked."""

    def __init__(self, block, step):
        self.units = block.getDbUnitsPerMicron()
        self.step = int(step * self.units)
        core = block.getCoreArea()
        self.x0 = core.xMin()
        self.y0 = core.yMin()
        self.columns = (core.xMax() - core.xMin()) // self.step + 1
        self.lines = (core.yMax() - core.yMin()) // self.step + 1
        self.free = numpy.zeros((self.columns, self.lines), dtype=bool)

        # open where a row lies
        for row in block.getRows():
            box = row.getBBox()
            self.free[self._span(box.xMin(), box.xMax(), self.x0), self._span(box.yMin(), box.yMax(), self.y0)] = True

        # macros block Metal1 to Metal4
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                halo = inst.getHalo()
                west, south, east, north = (0, 0, 0, 0)
                if halo is not None:
                    west, south, east, north = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
                self.free[self._span(box.xMin() - west, box.xMax() + east, self.x0),
                          self._span(box.yMin() - south, box.yMax() + north, self.y0)] = False

    def _span(self, low, high, origin):
        return slice(max(0, (low - origin + self.step // 2) // self.step),
                     max(0, (high - origin + self.step // 2) // self.step))

    def cell(self, point):
        column = min(max(0, round((point[0] - self.x0) / self.step)), self.columns - 1)
        line = min(max(0, round((point[1] - self.y0) / self.step)), self.lines - 1)
        return column, line

    def search(self, sources):
        """Steps from the nearest source to every grid cell, and the index of that source (-1 where unreached)."""
        steps = numpy.full((self.columns, self.lines), -1, dtype=int)
        nearest = numpy.full((self.columns, self.lines), -1, dtype=int)
        queue = collections.deque()
        for index, point in enumerate(sources):
            column, line = self.cell(point)
            if steps[column, line] < 0:
                steps[column, line] = 0
                nearest[column, line] = index
                queue.append((column, line))
        while queue:
            column, line = queue.popleft()
            for next_column, next_line in ((column + 1, line), (column - 1, line),
                                           (column, line + 1), (column, line - 1)):
                if 0 <= next_column < self.columns and 0 <= next_line < self.lines \
                        and self.free[next_column, next_line] and steps[next_column, next_line] < 0:
                    steps[next_column, next_line] = steps[column, line] + 1
                    nearest[next_column, next_line] = nearest[column, line]
                    queue.append((next_column, next_line))
        return steps, nearest

    def lookup(self, search, point):
        """Path length (um) and nearest source for a point, taken from the closest reached cell around it."""
        steps, nearest = search
        column, line = self.cell(point)
        for radius in range(0, 6):
            best = None
            for dc in range(-radius, radius + 1):
                for dl in range(-radius, radius + 1):
                    c, l = column + dc, line + dl
                    if 0 <= c < self.columns and 0 <= l < self.lines and steps[c, l] >= 0:
                        total = steps[c, l] + abs(dc) + abs(dl)
                        if best is None or total < best[0]:
                            best = (total, nearest[c, l])
            if best is not None:
                return best[0] * self.step / self.units, int(best[1])
        return None, -1

    def lengths(self, sources, points):
        """Path length (um) from each point to its nearest source, and that source's index."""
        search = self.search(sources)
        found = [self.lookup(search, point) for point in points]
        return numpy.array([length for length, _ in found], dtype=float), numpy.array([index for _, index in found])
