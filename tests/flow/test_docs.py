# ----------------------------------------------------------------------------
# test_docs.py : documents parse without reStructuredText errors
# ----------------------------------------------------------------------------
import io
from pathlib import Path

import docutils.core
import pytest

ROOT = Path(__file__).resolve().parents[2]


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={
        "report_level": 3, "halt_level": 5, "warning_stream": stream})
    return stream.getvalue()


@pytest.mark.parametrize("path", sorted((ROOT / "doc").glob("*.rst")), ids=lambda p: p.name)
def test_document_parses(path):
    assert problems(path.read_text()) == ""


def test_table_text_in_margin_fails():
    table = "\n".join(["=====  =====", "A      B", "=====  =====", "long text  x", "=====  =====", ""])
    assert "Malformed table" in problems(table)
