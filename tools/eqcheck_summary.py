#!/usr/bin/env python3
"""One line of figures from an eqcheck report; exit 1 unless every compare point is proved."""
import json
import sys

label, path = sys.argv[1:3]
try:
    report = json.load(open(path))
    golden = report['designs'][0]
    candidate = report['designs'][1]
    points = golden['compare_points']
    comparison = report['comparison']
    verdict = report['verdict']
    comparable = comparison['compare_points_comparable']
    compared = comparison['compare_points_compared']
    registers = report['counted']['stores']
    seconds = report['resources']['wall_s']
    threads = report['resources']['hardware_threads']
    left_open = sum(design['compare_points'][key] for design in (golden, candidate)
                    for key in ('open', 'broken', 'one_sided', 'agreed_open'))
    skipped = sum(sum(design['compare_points']['skipped'].values()) for design in (golden, candidate))
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f'{label}: cannot read {path}: {error!r}')
    sys.exit(2)

proved = compared if verdict == 'EQUIVALENT' else 0
print(f'{label}: {verdict}, {proved} of {comparable} compare points proved '
      f'({points["top_outputs"]} outputs, {points["sequential_inputs"]} register words, '
      f'{points["other"]} box pins), {left_open} open or one-sided, {skipped} skipped, '
      f'{comparison["differences_found"]} differences; registers {registers[0]} and {registers[1]}; '
      f'{seconds:.1f} s on {threads} threads')

full = verdict == 'EQUIVALENT' and report.get('exit_code') == 0 and comparable > 0 and \
    compared == comparable and left_open == 0 and skipped == 0 and comparison['differences_found'] == 0
sys.exit(0 if full else 1)
