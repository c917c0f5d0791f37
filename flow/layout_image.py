import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
lefs = ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_R_1x_220121a.lef',
        'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeregfile_128x64.lef']

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, 'lef', name) for name in lefs]
options.lefdef_config.instance_property_name = 1
# cell sizes from the LEF files, since the cells carry no shapes of their own
sizes = {}
for name in lefs:
    text = open(os.path.join(platform, 'lef', name)).read()
    for macro, width, height in re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.M | re.S):
        sizes[macro] = (float(width), float(height))

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# one colour for each unit, found by the instance name
units = [('u_buffer', 0x777777), ('u_farrow', 0x4477aa), ('u_basis', 0x66ccee), ('u_fir', 0x228833),
         ('u_nlms', 0xccbb44), ('u_rate', 0xee6677), ('u_csr', 0xaa3377), ('', 0xdddddd)]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell('pimc')
layers = [picture.layer(index + 1, 0) for index in range(len(units))]
macro_layer = picture.layer(100, 0)
outline_layer = picture.layer(101, 0)
canvas.shapes(outline_layer).insert(db.Box(top.bbox()))

for inst in top.each_inst():
    name = inst.property(1)
    if not name:
        continue
    width, height = sizes[inst.cell.name]
    box = db.DBox(0, 0, width, height).to_itype(placed.dbu).transformed(inst.trans)
    if inst.cell.name == 'fakeregfile_128x64':
        canvas.shapes(macro_layer).insert(box)
        continue
    if inst.cell.name.startswith('TAPCELL'):
        continue
    index = next(i for i, (prefix, colour) in enumerate(units) if name.startswith(prefix))
    canvas.shapes(layers[index]).insert(box)

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.show_layout(picture, True)
view.max_hier()
style = {'%d/0' % (index + 1): (colour, 0) for index, (prefix, colour) in enumerate(units)}
style['100/0'] = (0x222222, 0)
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
view.zoom_fit()
view.save_image(image_file, 800, 520)
