#!/usr/bin/env python3
"""Copy a netlist with one output port of its top module turned into a wire."""
import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'module {top} not found in {source}')
ports = [name.strip() for name in header.group(1).split(',')]
if port not in ports:
    sys.exit(f'{port} is not a port of {top}')
ports.remove(port)
text = text[:header.start()] + f'module {top} (' + ',\n    '.join(ports) + ');' + text[header.end():]

declaration = re.compile(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;')
text, count = declaration.subn(lambda match: 'wire ' + (match.group(1) or '') + port + ';', text, count=1)
if count != 1:
    sys.exit(f'no output declaration of {port} in {top}')

open(target, 'w').write(text)
