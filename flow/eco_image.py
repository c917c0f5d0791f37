import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, cells_file, image_file = sys.argv[1:4]
margin = float(sys.argv[4]) if len(sys.argv) > 4 else 6.0
platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
lefs = ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_R_1x_220121a.lef',
        'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_128x64.lef']
patch = {line.strip().replace('\\', '') for line in open(cells_file) if line.strip()}

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, 'lef', name) for name in lefs]
options.lefdef_config.instance_property_name = 1
sizes = {}
for name in lefs:
    text = open(os.path.join(platform, 'lef', name)).read()
    for macro, width, height in re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.M | re.S):
        sizes[macro] = (float(width), float(height))

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# patch cells, the clock buffer among them, over release 1.0's cells, decap and fill
groups = [('patch', 0xd62728), ('clock', 0x1f77b4), ('cells', 0xbbbbbb), ('decap', 0xe8e8e8), ('macro', 0x222222)]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell('pimc')
layers = {group: picture.layer(index + 1, 0) for index, (group, colour) in enumerate(groups)}
outline_layer = picture.layer(101, 0)
canvas.shapes(outline_layer).insert(db.Box(top.bbox()))
found = set()
window = db.Box()
for inst in top.each_inst():
    name = (inst.property(1) or '').replace('\\', '')
    master = inst.cell.name
    if not name or master.startswith(('TAPCELL', 'FILLER')):
        continue
    width, height = sizes[master]
    box = db.DBox(0, 0, width, height).to_itype(placed.dbu).transformed(inst.trans)
    if master == 'fakeregfile_128x64':
        group = 'macro'
    elif name in patch:
        group = 'clock' if name == 'bypass_clock_buffer' else 'patch'
        found.add(name)
        if name.startswith(('u_fir.stage20_out', 'u_csr.bypass_reg', 'bypass_clock_buffer')):
            window += box
    elif master.startswith('DECAP'):
        group = 'decap'
    else:
        group = 'cells'
    canvas.shapes(layers[group]).insert(box)
missing = patch - found
if missing:
    sys.exit(f'{len(missing)} patch cells are not in {def_file}, such as {sorted(missing)[0]}')

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.show_layout(picture, True)
view.max_hier()
style = {'%d/0' % (index + 1): (colour, 0) for index, (group, colour) in enumerate(groups)}
style['101/0'] = (0x000000, 1)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour, dither = style['%d/%d' % (properties.source_layer, properties.source_datatype)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()
grow = int(margin / placed.dbu)
view.zoom_box(window.enlarged(grow, grow).to_dtype(placed.dbu))
view.save_image(image_file, 1200, 800)
print(f'{len(found)} patch cells; the new flip-flops and their clock buffer span {window.width() * placed.dbu:.1f} x {window.height() * placed.dbu:.1f} um')
