def slabs(rects, box):
    """Cuts box into x slabs at every rectangle edge, each with the merged y spans that cover it."""
    x_min, y_min, x_max, y_max = box
    edges = sorted({x_min, x_max} | {x for rect in rects for x in (rect[0], rect[2]) if x_min < x < x_max})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(rect[1], y_min), min(rect[3], y_max)) for rect in rects
                       if rect[0] <= left and rect[2] >= right and rect[1] < y_max and rect[3] > y_min)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        yield left, right, merged


def union_area(rects, box):
    return sum((right - left) * sum(high - low for low, high in spans) for left, right, spans in slabs(rects, box))


def overlap_area(first, second):
    total = 0
    for a in first:
        for b in second:
            width = min(a[2], b[2]) - max(a[0], b[0])
            height = min(a[3], b[3]) - max(a[1], b[1])
            if width > 0 and height > 0:
                total += width * height
    return total


def complement(rects, box):
    """Rectangles that cover box outside rects; neighbouring slabs with the same gaps are merged."""
    columns = []
    for left, right, spans in slabs(rects, box):
        gaps = []
        low = box[1]
        for start, end in spans:
            if start > low:
                gaps.append((low, start))
            low = max(low, end)
        if low < box[3]:
            gaps.append((low, box[3]))
        if columns and columns[-1][2] == gaps and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, gaps])
    return [(left, low, right, high) for left, right, gaps in columns for low, high in gaps]
