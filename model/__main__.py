import sys

from . import selftest

USAGE = "usage: python3 -m model selftest"

if len(sys.argv) != 2 or sys.argv[1] != "selftest":
    print(USAGE, file=sys.stderr)
    sys.exit(2)

sys.exit(selftest.main())
