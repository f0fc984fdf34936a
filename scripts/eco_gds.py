# klayout -zz -r scripts/eco_gds.py -rd start=START.gds -rd result=RESULT.gds
# The result must place the same cells as often as the start, with their
# layouts, so that its merge of the cell and SRAM views is whole. Vias are
# cells of their own in the stream (VIA_*), and their counts follow the
# rerouted nets.
import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise RuntimeError(f'{path}: {len(tops)} top cells')
    top = layout.top_cell()
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith('VIA_'):
            continue
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    return top.name, placed, empty


try:
    start_top, start_placed, start_empty = read(start)
    top, placed, empty = read(result)
except RuntimeError as error:
    print(f'FAIL eco gds: could not run: {error}')
    sys.exit(1)

problems = []
if top != start_top:
    problems.append(f'top cell {top}, not {start_top}')
for name in sorted(set(start_placed) | set(placed)):
    if start_placed.get(name, 0) != placed.get(name, 0):
        problems.append(f'{name} placed {placed.get(name, 0)} times, not {start_placed.get(name, 0)}')
if empty != start_empty:
    problems.append(f'cells without a layout: {", ".join(empty[:5]) or "none"}, '
                    f'against {", ".join(start_empty[:5]) or "none"}')

if problems:
    print(f'FAIL eco gds: {"; ".join(problems[:5])}')
    sys.exit(1)
print(f'PASS eco gds: top cell {top} places {sum(placed.values())} cells of {len(placed)} kinds, as the start does')
