#!/usr/bin/env python3
"""The model's tracker counters at their 16-bit limit: TRK_OVERRUNS and TRK_SKIPS wrap.

    python3 tests/model/counters.py [--model FOLDER]

Each counter is driven through the model's own event path from reset to 65,535 and one step
past it, and read back over the register map.
"""

import argparse
import importlib.util
import os
import sys

LIMIT = 0xFFFF


def load_model(folder):
    sys.path.insert(0, folder)
    spec = importlib.util.spec_from_file_location('dpa_model', os.path.join(folder, 'dpa_model.py'))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def expect(failures, name, got, want):
    if got == want:
        print('PASS  %s reads 0x%04x' % (name, got))
    else:
        print('FAIL  %s reads 0x%04x, expected 0x%04x' % (name, got, want))
        failures.append(name)


def read(dm, top, addr):
    resp, value = top.read(addr)
    if resp != dm.RESP_OKAY:
        raise RuntimeError('read of 0x%04x answered %d' % (addr, resp))
    return value


def check_overruns(dm, failures):
    # the same stream's event again while the first waits in the queue
    top = dm.Top()
    top.write(dm.ADDR_CTRL, 1)
    top.allow_overrun = True
    event = {'panel': 0, 'stream': 0, 'bank': 0, 'slot': 0, 'groups': 0}
    top.slot_event(dict(event))
    for _ in range(LIMIT):
        top.slot_event(dict(event))
    expect(failures, 'TRK_OVERRUNS after 65,535 overruns', read(dm, top, dm.ADDR_TRK_OVERRUNS), LIMIT)
    top.slot_event(dict(event))
    expect(failures, 'TRK_OVERRUNS after 65,536 overruns', read(dm, top, dm.ADDR_TRK_OVERRUNS), 0)
    top.slot_event(dict(event))
    expect(failures, 'TRK_OVERRUNS after 65,537 overruns', read(dm, top, dm.ADDR_TRK_OVERRUNS), 1)


def check_skips(dm, failures):
    # a bank with no written group gives no estimate, so every event is a skip
    top = dm.Top()
    top.write(dm.ADDR_CTRL, 1)
    event = {'panel': 1, 'stream': 2, 'bank': 0, 'slot': 0, 'groups': 0}
    for _ in range(LIMIT):
        top.slot_event(dict(event))
        top.run_tracker()
    expect(failures, 'TRK_SKIPS after 65,535 skipped events', read(dm, top, dm.ADDR_TRK_SKIPS), LIMIT)
    top.slot_event(dict(event))
    top.run_tracker()
    expect(failures, 'TRK_SKIPS after 65,536 skipped events', read(dm, top, dm.ADDR_TRK_SKIPS), 0)
    updates = read(dm, top, dm.ADDR_TRK_UPDATES)
    expect(failures, 'TRK_UPDATES after skipped events only', updates, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        '..', '..', 'model'))
    args = parser.parse_args()
    dm = load_model(os.path.abspath(args.model))

    failures = []
    check_overruns(dm, failures)
    check_skips(dm, failures)
    checks = 6
    print('%d passed, %d failed' % (checks - len(failures), len(failures)))
    if failures:
        print('CHECK FAIL  model counters: %s' % ', '.join(failures))
        return 1
    print('CHECK PASS  model counters')
    return 0


if __name__ == '__main__':
    sys.exit(main())
