#!/usr/bin/env python3
"""Writes a document as one HTML page with its pictures embedded."""
import argparse
import os
import sys

import docutils.core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    target = os.path.abspath(args.target)
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    # Image paths count from the document's folder, so the page is built there.
    os.chdir(os.path.dirname(source))
    settings = {
        "image_loading": "embed",
        "report_level": 2,
        "halt_level": 2,
        "embed_stylesheet": True,
    }
    try:
        html = docutils.core.publish_string(text, source_path=source, writer_name="html5",
                                            settings_overrides=settings)
    except Exception as error:
        sys.exit(f"note: {args.source}: {error}")
    if b"data:image/png;base64," not in html and b".. image::" in text.encode():
        sys.exit(f"note: {args.source}: a picture was not embedded")

    with open(target, "wb") as handle:
        handle.write(html)
    print(f"note: {args.source} written to {args.target} ({len(html)} bytes)")


if __name__ == "__main__":
    main()
