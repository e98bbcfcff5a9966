"""Sizes that the model shares with the RTL, read from the package so that both use one lane count."""

import os
import re

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'bcr_pkg.sv')


def package_constant(name):
    with open(PACKAGE) as f:
        found = re.findall(r'localparam\s+int\s+%s\s*=\s*(\d+)\s*;' % name, f.read())
    if len(found) != 1:
        raise ValueError('%s is not defined once in %s' % (name, PACKAGE))
    return int(found[0])


LANES = package_constant('LANES')
