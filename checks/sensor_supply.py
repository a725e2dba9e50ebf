#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import layout_db
from verdict import run


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help="the top's final DEF")
    parser.add_argument('--lef', nargs='+', required=True, help='the technology LEF first')
    parser.add_argument('--sensor', default='u_temp_sensor')
    parser.add_argument('--pad-master', default='sg13g2_IOPadAnalog')
    parser.add_argument('--bond-master', default='bondpad_70x70')
    parser.add_argument('--ports', nargs='+', default=['ts_avdd', 'ts_avss'])
    args = parser.parse_args()

    block = layout_db.load(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()
    sensor = block.findInst(args.sensor)
    if not verdict.check(sensor is not None, f'{args.sensor} in the layout'):
        return

    # NETS
    # The sensor's supply pins start the search, and each analog pad on their nets brings its pad-side net.
    supply_pins = [term for term in sensor.getITerms() if term.getSigType() in ('POWER', 'GROUND')]
    if not verdict.check(len(supply_pins) == 2, f'{args.sensor}: two supply pins ({len(supply_pins)})'):
        return
    analog = {}
    for pin in supply_pins:
        net = pin.getNet()
        if not verdict.check(net is not None, f'{args.sensor}/{pin.getMTerm().getName()}: connected'):
            return
        analog[net.getName()] = net
        for term in net.getITerms():
            if term.getInst().getMaster().getName() == args.pad_master:
                for other in term.getInst().getITerms():
                    if other.getNet() and other.getSigType() not in ('POWER', 'GROUND'):
                        analog[other.getNet().getName()] = other.getNet()
    rails = {pin.getMTerm().getName(): pin.getNet().getName() for pin in supply_pins}
    verdict.check(len(set(rails.values())) == 2, 'the sensor supply pins are on different nets ('
                  + ', '.join(f'{pin} on {net}' for pin, net in sorted(rails.items())) + ')')

    for name, net in sorted(analog.items()):
        members = []
        strangers = []
        for term in net.getITerms():
            instance = term.getInst()
            label = f'{instance.getName()}/{term.getMTerm().getName()}'
            members.append(label)
            allowed = (instance.getMaster().getName() in (args.pad_master, args.bond_master)
                       or (instance == sensor and term.getSigType() in ('POWER', 'GROUND')))
            if not allowed:
                strangers.append(label)
        for term in net.getBTerms():
            members.append(f'port {term.getName()}')
            if term.getName() not in args.ports:
                strangers.append(f'port {term.getName()}')
        verdict.check(not strangers, f'{name}: only analog pads, their bond pads, the sensor supply and the analog ports '
                      f'({", ".join(members)})' + (f', not {", ".join(strangers)}' if strangers else ''))

    # SHAPES
    # Every other supply net is compared, core and I/O alike. Shapes that overlap or abut on one layer are
    # joined in the layout, whatever the nets say.
    analog_shapes = [(name, layer, rect) for name, net in analog.items() for layer, rect in layout_db.net_shapes(net)]
    if not verdict.check(analog_shapes, f'{len(analog_shapes)} shapes on the sensor supply nets'):
        return
    reach = (min(r[0] for _, _, r in analog_shapes), min(r[1] for _, _, r in analog_shapes),
             max(r[2] for _, _, r in analog_shapes), max(r[3] for _, _, r in analog_shapes))
    supplies = [net for net in block.getNets() if net.getSigType() in ('POWER', 'GROUND') and net.getName() not in analog]
    for net in supplies:
        shared = []
        for layer, rect in layout_db.net_shapes(net):
            if not touch(rect, reach):
                continue
            for name, analog_layer, analog_rect in analog_shapes:
                if layer == analog_layer and touch(rect, analog_rect):
                    shared.append(f'{name} on {layer} at ({analog_rect[0] / dbu:.2f}, {analog_rect[1] / dbu:.2f})')
        verdict.check(not shared, f'{net.getName()}: no shape meets the sensor supply ({len(shared)} found'
                      + (f', first {shared[0]})' if shared else ')'))


if __name__ == '__main__':
    run('Sensor supply', main)
