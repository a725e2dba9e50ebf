import odb
from openroad import Design, Tech


# The block lives only as long as its design and technology objects, so they are kept here.
_keep = []


def load(def_file, lef_files):
    tech = Tech()
    for lef in lef_files:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    _keep.append((tech, design))
    return design.getBlock()


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


class Via:
    def __init__(self, via, x, y):
        self.shapes = []
        for part in via.getBoxes():
            layer = part.getTechLayer()
            self.shapes.append((layer.getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y),
                                layer.getType() == 'CUT'))
        cuts = [rect for _, rect, is_cut in self.shapes if is_cut]
        self.cut_layer = next(name for name, _, is_cut in self.shapes if is_cut)
        self.cuts = len(cuts)
        self.bbox = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))


def net_objects(net):
    """Wires as (layer name, rect) and vias as Via, from special and regular wiring and from pins."""
    wires = []
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                vias.append(Via(box.getBlockVia() or box.getTechVia(), x, y))
            else:
                wires.append((box.getTechLayer().getName(), rect_of(box)))

    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    outline = via.getBBox()
                    vias.append(Via(via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()))
                else:
                    wires.append((shape.getTechLayer().getName(), rect_of(shape)))

    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                wires.append((box.getTechLayer().getName(), rect_of(box)))
    for term in net.getITerms():
        for layer, rect in term.getGeometries():
            if layer.getType() == 'ROUTING':
                wires.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return wires, vias


def net_shapes(net):
    """Every metal and cut rectangle of a net, as (layer name, rect)."""
    wires, vias = net_objects(net)
    shapes = list(wires)
    for via in vias:
        shapes.extend((name, rect) for name, rect, _ in via.shapes)
    return shapes
