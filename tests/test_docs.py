# Document rendering

import io
import os
import subprocess

import docutils.core
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def list_documents():
    """The tracked *.rst files, and why there are none if so"""
    try:
        run = subprocess.run(["git", "ls-files", "-z", "--", "*.rst"], cwd=ROOT,
                             capture_output=True, text=True, check=True)
    except OSError as err:
        return [], f"git ls-files could not run: {err}"
    except subprocess.CalledProcessError as err:
        return [], f"git ls-files failed: {err.stderr.strip()}"
    names = sorted(name for name in run.stdout.split("\0") if name)
    return names, "" if names else "git ls-files lists no *.rst file"


DOCUMENTS, LIST_ERROR = list_documents()


def render(text, source_path):
    """Render a document to HTML and return what docutils reports at warning level or above"""
    stream = io.StringIO()
    docutils.core.publish_string(
        text, source_path=source_path, writer_name="html5",
        settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5,
                            "_disable_config": True, "output_encoding": "unicode"})
    return stream.getvalue()


def test_documents_listed():
    assert not LIST_ERROR, LIST_ERROR


@pytest.mark.parametrize("name", DOCUMENTS)
def test_document_renders_clean(name):
    path = os.path.join(ROOT, name)
    with open(path, encoding="utf-8") as f:
        report = render(f.read(), path)
    assert not report, f"{name}: docutils reports\n{report}"


# The checker itself: text in a simple table's column margin must be reported

BAD_TABLE = """\
=====  =====
name   value
=====  =====
wide cell 1
=====  =====
"""


def test_checker_reports_malformed_table(capfd):
    report = render(BAD_TABLE, "bad_table.rst")
    assert "bad_table.rst:4: (ERROR/3) Malformed table." in report
    assert "Text in column margin" in report
    assert capfd.readouterr().err == ""
