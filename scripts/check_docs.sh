#!/usr/bin/env bash
# Renders every .rst of the repository; any docutils message or broken table row fails it
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

git ls-files --cached --others --exclude-standard -- '*.rst' | python3 -c '
import io
import sys

import docutils.core
import docutils.io
import docutils.nodes as nodes


def first_line(node):
    for child in node.traverse():
        if getattr(child, "line", None):
            return child.line
    return "?"


paths = sys.stdin.read().split()
if not paths:
    sys.exit("check_docs: no .rst files found")

problems = 0
for path in paths:
    with open(path, encoding="utf-8") as source:
        text = source.read()
    messages = io.StringIO()
    settings = {"report_level": 1, "halt_level": 5, "warning_stream": messages,
                "_disable_config": True}
    _, publisher = docutils.core.publish_programmatically(
        source_class=docutils.io.StringInput, source=text, source_path=path,
        destination_class=docutils.io.StringOutput, destination=None, destination_path=None,
        reader=None, reader_name="standalone", parser=None, parser_name="restructuredtext",
        writer=None, writer_name="html5", settings=None, settings_spec=None,
        settings_overrides=settings, config_section=None, enable_exit_status=False)
    for line in messages.getvalue().splitlines():
        print(line)
        if line.startswith(path + ":"):
            problems += 1

    # Table rows
    # A simple table takes text that runs past its column, or a first cell that wraps, without
    # a message. Either leaves an empty cell in a row that has a first cell, so such a row is
    # taken as broken.
    for body in publisher.document.traverse(nodes.tbody):
        for row in body.traverse(nodes.row):
            cells = [child for child in row.children if isinstance(child, nodes.entry)]
            texts = [cell.astext().strip() for cell in cells]
            if texts[0] and not all(texts):
                lone = any(cell.traverse(nodes.bullet_list) for cell in cells)
                reason = "a lone - renders as an empty list" if lone else \
                    "text ran over its column or a first cell wrapped"
                print(f"{path}:{first_line(row)}: table row with an empty cell: {reason} "
                      "(write \\- for an empty cell)")
                problems += 1

    # Inline literals that the parser did not take, such as the second of ``a``..``b``
    verbatim = (nodes.literal, nodes.literal_block, nodes.comment, nodes.raw, nodes.system_message)
    for text in publisher.document.traverse(nodes.Text):
        parent = text.parent
        while parent is not None and not isinstance(parent, verbatim):
            parent = parent.parent
        if "``" in text and parent is None:
            print(f"{path}:{first_line(text.parent)}: `` left in the text, so an inline literal "
                  "was not recognized")
            problems += 1

print(f"check_docs: {len(paths)} files, {problems} problems")
sys.exit(1 if problems else 0)
'
