# Layout picture of a routed DEF, drawn by klayout: the upper routing layers only
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x256.lef")]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()

# M5 to M7 only: the power mesh and the upper signal and clock wires. The cell outlines
# and fill would cover everything below them.
for layer in view.each_layer():
    name = layer.source_name or ""
    layer.visible = any(name.startswith(prefix) for prefix in ("M5", "M6", "M7"))
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, 1000, 1100)
print("layout image:", image_file)
