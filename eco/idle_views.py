"""Manifest and check of release 1.4's hand-off views: release 1.3's rules, with the spare maps' used list."""

import importlib.util
import sys
from pathlib import Path

# Release 1.3's script imports the grade's as "views", so it is loaded
# here under a name of its own
SPARE_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "spare" / "views.py"
specification = importlib.util.spec_from_file_location("spare_views", SPARE_SCRIPT)
spare_views = importlib.util.module_from_spec(specification)
specification.loader.exec_module(spare_views)

# Release 1.4's maps mark each used spare with its use and connections
spare_views.MAP_HEADER += ",use,connections"

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("manifest", "check"):
        sys.exit("usage: idle_views.py manifest|check ARGUMENTS")
    command = sys.argv.pop(1)
    status = spare_views.manifest() if command == "manifest" else spare_views.check()
    if command == "manifest":
        print("    Release 1.4: a used spare's row also gives its use and its pins' nets")
    sys.exit(status)
