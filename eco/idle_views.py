"""Manifest and check of release 1.4's hand-off views: release 1.3's rules, with the spare maps' used list."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "spare"))
import views as spare_views  # noqa: E402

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
