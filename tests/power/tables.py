def text(headers, rows, title):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = [title, ""]
    for number, row in enumerate([headers] + rows):
        cells = [str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def rst(headers, rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines) + "\n"
