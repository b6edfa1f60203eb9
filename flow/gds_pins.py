import pya

# Pin shapes are streamed on the pin datatype (16) only. Each is copied to the
# drawing datatype (20) of its layer, so that the metal under every pin is
# there for the DRC deck and for the wires of the chip that meet it.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = [68, 69, 70, 71, 72]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for number in METAL_LAYERS:
    pin = layout.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pin).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(drawing).insert(shape.polygon)
        copied += 1
if copied == 0:
    raise SystemExit("gds_pins: no pin shapes in the top cell")
layout.write(gds)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
