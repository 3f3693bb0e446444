# Free sites for ECO cells

import odb

FILLER_PREFIX = "sg13g2_fill_"


class Sites:
    """The rows of a filled block, where new cells take the places of fillers and never those of other cells."""

    def __init__(self, block, keep_outs):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.removed = []
        self.placed = []

        # Index the row segments by their y
        self.rows = {}
        for row in block.getRows():
            box = row.getBBox()
            self.rows.setdefault(box.yMin(), []).append(row)

        # Collect the fillers of each row segment, in x order
        self.fillers = {}
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(FILLER_PREFIX):
                box = inst.getBBox()
                self.fillers.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
        for entries in self.fillers.values():
            entries.sort(key=lambda entry: entry[0])

        # Keep-outs in x for each row: boxes in dbu that no new cell may overlap
        self.keep_outs = keep_outs

    def runs(self, y, height):
        """Stretches of touching fillers in the row at y, as (start, end) in dbu, less the keep-outs."""
        stretches = []
        for start, end, inst in self.fillers.get(y, []):
            if inst is None:
                continue
            if stretches and stretches[-1][1] == start:
                stretches[-1][1] = end
            else:
                stretches.append([start, end])
        for x1, y1, x2, y2 in self.keep_outs:
            if y2 <= y or y1 >= y + height:
                continue
            stretches = [piece for start, end in stretches
                         for piece in ([start, min(end, x1)], [max(start, x2), end]) if piece[1] > piece[0]]
        return stretches

    def row_at(self, x, y):
        for row in self.rows.get(y, []):
            box = row.getBBox()
            if box.xMin() <= x < box.xMax():
                return row
        return None

    def find(self, master, target_x, target_y, reach_um=200.0, region=None):
        """The free place nearest to a point for a cell of this master: (cost, x, y, row), or None."""
        width = master.getWidth()
        height = master.getHeight()
        reach = reach_um * self.dbu
        best = None
        for y in sorted(self.rows, key=lambda row_y: abs(row_y + height // 2 - target_y)):
            distance_y = abs(y + height // 2 - target_y)
            if distance_y > reach or (best is not None and distance_y >= best[0]):
                break
            if region is not None and (y < region[1] or y + height > region[3]):
                continue
            for start, end in self.runs(y, height):
                if region is not None:
                    start = max(start, region[0])
                    end = min(end, region[2])
                if end - start < width:
                    continue
                row = self.row_at(start, y)
                if row is None:
                    continue
                site = row.getSite().getWidth()
                origin = row.getBBox().xMin()
                x = min(max(target_x - width // 2, start), end - width)
                x = origin + ((x - origin + site // 2) // site) * site
                if x < start:
                    x += site
                if x + width > end:
                    x -= site
                if x < start or x + width > end:
                    continue
                cost = abs(x + width // 2 - target_x) + distance_y
                if best is None or cost < best[0]:
                    best = (cost, x, y, row)
        return best

    def place(self, inst, target_x, target_y, reach_um=200.0, region=None):
        """Put a new cell at the free place nearest to a point, removing the fillers there."""
        master = inst.getMaster()
        found = self.find(master, target_x, target_y, reach_um, region)
        if found is None:
            return False
        cost, x, y, row = found
        width = master.getWidth()

        # Remove the fillers under the new cell
        entries = self.fillers[y]
        for index, (start, end, filler) in enumerate(entries):
            if filler is not None and start < x + width and end > x:
                self.removed.append((filler.getName(), filler.getMaster().getName(), start, y))
                odb.dbInst_destroy(filler)
                entries[index] = (start, end, None)

        # Place the cell in the row's orientation and keep it there
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        self.placed.append(inst)

        # Keep later cells off this one
        self.keep_outs.append((x, y, x + width, y + master.getHeight()))
        return True

    def free_area_um2(self, region):
        """Free filler area inside a box, in um2."""
        total = 0
        for y, entries in self.fillers.items():
            if y < region[1] or y >= region[3]:
                continue
            for start, end, inst in entries:
                if inst is not None:
                    total += max(0, min(end, region[2]) - max(start, region[0])) * inst.getMaster().getHeight()
        return total / self.dbu / self.dbu
