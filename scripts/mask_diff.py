import re
import sys

import klayout.db as db


def layer_names(properties):
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", open(properties).read(), re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split()[3:])
    return names


def layer_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions, layout.dbu


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_diff.py LAYERS.lyp BEFORE.gds AFTER.gds")
    names = layer_names(sys.argv[1])
    before, dbu = layer_regions(sys.argv[2])
    after, _ = layer_regions(sys.argv[3])
    print("layer,name,polygons_before,polygons_after,xor_polygons,xor_area_um2")
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        difference = old ^ new
        print(f"{key[0]}/{key[1]},{names.get(key, '')},{old.count()},{new.count()},{difference.count()},"
              f"{difference.area() * dbu * dbu:.4f}")


main()
