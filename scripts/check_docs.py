#!/usr/bin/env python3
"""Documents parse"""
import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"halt_level": 2, "report_level": 2},
        )
        print(f"check_docs: {path} parses")
    except (OSError, docutils.utils.SystemMessage) as error:
        print(f"check_docs: {path} fails: {error}")
        failed += 1
if not sys.argv[1:]:
    print("check_docs: no document given")
    failed = 1
print(f"{len(sys.argv[1:]) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
