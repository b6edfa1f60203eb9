import sys

# metal fill of each routing layer on its kit fill layer (datatype 28)
FILL_LAYERS = {
    "met1.FILL": "36/28",
    "met2.FILL": "41/28",
    "met3.FILL": "34/28",
    "met4.FILL": "51/28",
    "met5.FILL": "59/28",
}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = "layer_map('"
if text.count(start) != 1:
    sys.exit(f"gds_layers: expected one layer map with entries in {source}")
entries = "".join(f"'{name} : {layer}';" for name, layer in FILL_LAYERS.items())
text = text.replace(start, "layer_map(" + entries + "'")
open(target, "w").write(text)
