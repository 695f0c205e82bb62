#!/usr/bin/env python3
import re
import sys

module, port, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(r'\bmodule\s+\\?' + re.escape(module) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module {module}')
ports = [name.strip() for name in header.group(1).split(',')]
if port not in ports:
    sys.exit(f'{source}: module {module} has no port {port}')
kept = ', '.join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
text, count = declaration.subn(r'\1wire\2' + port + ';', text, count=1)
if count != 1:
    sys.exit(f'{source}: no output declaration of {port}')

open(target, 'w').write(text)
