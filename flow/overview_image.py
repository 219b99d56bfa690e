# Overview picture of a routed DEF, drawn by klayout: macros, standard cells and routing
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Special nets (the power grid) go to datatype 100 of each layer, so that they can be
# drawn apart from the signal and clock wires.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.special_routing_datatype = 100
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x256.lef")]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()

# Layers
# Cell outlines in light grey, the SRAM macros by their obstruction on M4, and the
# signal and clock wires of M4 to M7 as outlines, one colour a layer pair. M2 and M3
# would cover the cells, and the power grid is left out.
colours = {"M4": 0x2e9e5b, "M5": 0x2e9e5b, "M6": 0xd0802a, "M7": 0xd0802a}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    layer.visible = False
    if layer.layer_index() < 0:
        continue
    info = layout.get_info(layer.layer_index())
    if info.name == "OUTLINE":
        layer.visible = True
        layer.frame_color = 0xc8c8c8
        layer.fill_color = 0xe4e4e4
        layer.dither_pattern = 0
    elif info.name == "M4.OBS":
        layer.visible = True
        layer.frame_color = 0x303048
        layer.fill_color = 0x505070
        layer.dither_pattern = 0
    elif info.name in colours and info.datatype == 0:
        layer.visible = True
        layer.frame_color = colours[info.name]
        layer.fill_color = colours[info.name]
        layer.dither_pattern = 1
# Layers lower in the list are drawn over those above, so the outlines go first.
position = view.begin_layers()
while not position.at_end():
    node = position.current()
    if node.layer_index() >= 0 and layout.get_info(node.layer_index()).name == "OUTLINE":
        properties = node.dup()
        view.delete_layer(position)
        view.insert_layer(view.begin_layers(), properties)
        break
    position.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, 800, 880)
print("overview image:", image_file)
