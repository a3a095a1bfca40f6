# ============================================================================
# __init__.py
# Reference model package
# ============================================================================

from importlib import import_module

# Names are loaded on first use so that "python3 -m model.rast_model" runs
# the module once and without a runpy warning.
__all__ = [
    "Beat", "Column", "LineRecord", "Operands", "Prim", "Stamp", "Word",
    "beat_word", "line_words", "profile_row", "profile_weights", "rasterize",
    "rsqrt", "sample_distances", "sample_weights", "seed_table", "setup",
    "tile", "walk", "walk_columns",
]


def __getattr__(name):
    if name in __all__:
        return getattr(import_module(".rast_model", __name__), name)
    raise AttributeError(f"module {__name__!r} has no attribute {name!r}")
