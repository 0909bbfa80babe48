// Scene renderer and sensor model
#include <algorithm>
#include <cmath>
#include <limits>

#include "scene.h"

namespace scenes {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kBackground = -1;
constexpr int kClutter = -2;

struct Point {
    double x = 0, y = 0;
};

Color scale(const Color& c, double k) {
    return Color{static_cast<float>(c.r * k), static_cast<float>(c.g * k), static_cast<float>(c.b * k)};
}

Color mix(const Color& a, const Color& b, double t) {
    return Color{static_cast<float>(a.r + (b.r - a.r) * t), static_cast<float>(a.g + (b.g - a.g) * t),
                 static_cast<float>(a.b + (b.b - a.b) * t)};
}

// Lattice noise
double hash2(int64_t x, int64_t y, uint64_t seed) {
    uint64_t h = seed ^ (static_cast<uint64_t>(x) * 0x9e3779b97f4a7c15ull) ^
                 (static_cast<uint64_t>(y) * 0xc2b2ae3d27d4eb4full);
    h ^= h >> 33;
    h *= 0xff51afd7ed558ccdull;
    h ^= h >> 33;
    h *= 0xc4ceb9fe1a85ec53ull;
    h ^= h >> 33;
    return static_cast<double>(h >> 11) * (1.0 / 9007199254740992.0);
}

// Lattice values come from one fixed table, offset by the seed, because hashing every corner
// dominated the frame time.
constexpr int kLattice = 512;

const std::vector<float>& lattice() {
    static const std::vector<float> table = [] {
        std::vector<float> values(kLattice * kLattice);
        Rng rng(0x1a77ceull);
        for (auto& v : values) v = static_cast<float>(rng.uniform());
        return values;
    }();
    return table;
}

double value_noise(double x, double y, uint64_t seed) {
    const std::vector<float>& table = lattice();
    double fx = std::floor(x), fy = std::floor(y);
    int ix = static_cast<int>(static_cast<int64_t>(fx) + static_cast<int64_t>(seed & 0xffff)) & (kLattice - 1);
    int iy = static_cast<int>(static_cast<int64_t>(fy) + static_cast<int64_t>((seed >> 16) & 0xffff)) & (kLattice - 1);
    int jx = (ix + 1) & (kLattice - 1), jy = (iy + 1) & (kLattice - 1);
    double tx = x - fx, ty = y - fy;
    tx = tx * tx * (3.0 - 2.0 * tx);
    ty = ty * ty * (3.0 - 2.0 * ty);
    double a = table[iy * kLattice + ix], b = table[iy * kLattice + jx];
    double c = table[jy * kLattice + ix], d = table[jy * kLattice + jx];
    return a + (b - a) * tx + (c - a) * ty + (a - b - c + d) * tx * ty;
}

double fractal(double x, double y, uint64_t seed) {
    return 0.5 * value_noise(x, y, seed) + 0.3 * value_noise(2.03 * x, 2.03 * y, seed + 1) +
           0.2 * value_noise(4.1 * x, 4.1 * y, seed + 2);
}

double fraction(double x) { return x - std::floor(x); }

struct Canvas {
    int width = 0, height = 0;
    std::vector<Color> pixels;
    std::vector<int32_t> owner;
};

// Canvas, or coverage mask that measures a figure's whole area
struct Target {
    Canvas* canvas = nullptr;
    std::vector<uint8_t>* mask = nullptr;
    int mask_x = 0, mask_y = 0, mask_w = 0, mask_h = 0;
    int id = kClutter;
    bool darken = false;
    double darken_amount = 0.0;
};

template <typename Coverage>
void paint(Target* target, double min_x, double min_y, double max_x, double max_y, const Color& color,
           Coverage coverage) {
    int x0, y0, x1, y1;
    if (target->canvas) {
        x0 = std::max(0, static_cast<int>(std::floor(min_x)) - 1);
        y0 = std::max(0, static_cast<int>(std::floor(min_y)) - 1);
        x1 = std::min(target->canvas->width - 1, static_cast<int>(std::ceil(max_x)) + 1);
        y1 = std::min(target->canvas->height - 1, static_cast<int>(std::ceil(max_y)) + 1);
    } else {
        x0 = std::max(target->mask_x, static_cast<int>(std::floor(min_x)) - 1);
        y0 = std::max(target->mask_y, static_cast<int>(std::floor(min_y)) - 1);
        x1 = std::min(target->mask_x + target->mask_w - 1, static_cast<int>(std::ceil(max_x)) + 1);
        y1 = std::min(target->mask_y + target->mask_h - 1, static_cast<int>(std::ceil(max_y)) + 1);
    }
    for (int y = y0; y <= y1; ++y) {
        for (int x = x0; x <= x1; ++x) {
            double alpha = coverage(x + 0.5, y + 0.5);
            if (alpha <= 0.0) continue;
            alpha = std::min(alpha, 1.0);
            if (target->canvas) {
                size_t index = static_cast<size_t>(y) * target->canvas->width + x;
                Color& pixel = target->canvas->pixels[index];
                if (target->darken) {
                    pixel = scale(pixel, 1.0 - target->darken_amount * alpha);
                } else {
                    pixel = mix(pixel, color, alpha);
                    if (alpha >= 0.5) target->canvas->owner[index] = target->id;
                }
            } else if (alpha >= 0.5) {
                (*target->mask)[static_cast<size_t>(y - target->mask_y) * target->mask_w + (x - target->mask_x)] = 1;
            }
        }
    }
}

// Shapes in image coordinates
struct Shape {
    enum Kind { kCapsule, kEllipse, kPolygon } kind = kCapsule;
    double depth = 0;
    Color color;
    Point a, b;  // capsule ends, or ellipse centre and radii
    double radius = 0;
    std::vector<Point> points;

    void bounds(double* min_x, double* min_y, double* max_x, double* max_y) const {
        if (kind == kCapsule) {
            *min_x = std::min(a.x, b.x) - radius;
            *max_x = std::max(a.x, b.x) + radius;
            *min_y = std::min(a.y, b.y) - radius;
            *max_y = std::max(a.y, b.y) + radius;
        } else if (kind == kEllipse) {
            *min_x = a.x - b.x;
            *max_x = a.x + b.x;
            *min_y = a.y - b.y;
            *max_y = a.y + b.y;
        } else {
            *min_x = *min_y = std::numeric_limits<double>::max();
            *max_x = *max_y = std::numeric_limits<double>::lowest();
            for (const auto& p : points) {
                *min_x = std::min(*min_x, p.x);
                *max_x = std::max(*max_x, p.x);
                *min_y = std::min(*min_y, p.y);
                *max_y = std::max(*max_y, p.y);
            }
        }
    }
};

Shape capsule(Point a, Point b, double radius, const Color& color, double depth = 0) {
    Shape shape;
    shape.kind = Shape::kCapsule;
    shape.a = a;
    shape.b = b;
    shape.radius = std::max(radius, 0.35);
    shape.color = color;
    shape.depth = depth;
    return shape;
}

Shape ellipse(Point centre, double rx, double ry, const Color& color, double depth = 0) {
    Shape shape;
    shape.kind = Shape::kEllipse;
    shape.a = centre;
    shape.b = Point{std::max(rx, 0.35), std::max(ry, 0.35)};
    shape.color = color;
    shape.depth = depth;
    return shape;
}

Shape polygon(std::vector<Point> points, const Color& color, double depth = 0) {
    Shape shape;
    shape.kind = Shape::kPolygon;
    shape.points = std::move(points);
    shape.color = color;
    shape.depth = depth;
    return shape;
}

void draw(Target* target, const Shape& shape) {
    double min_x, min_y, max_x, max_y;
    shape.bounds(&min_x, &min_y, &max_x, &max_y);
    if (shape.kind == Shape::kCapsule) {
        Point a = shape.a, b = shape.b;
        double dx = b.x - a.x, dy = b.y - a.y, length2 = dx * dx + dy * dy, radius = shape.radius;
        paint(target, min_x, min_y, max_x, max_y, shape.color, [&](double x, double y) {
            double t = length2 > 0 ? std::clamp(((x - a.x) * dx + (y - a.y) * dy) / length2, 0.0, 1.0) : 0.0;
            double ex = x - a.x - t * dx, ey = y - a.y - t * dy;
            double distance = std::sqrt(ex * ex + ey * ey);
            return 0.5 + radius - distance;
        });
    } else if (shape.kind == Shape::kEllipse) {
        Point c = shape.a;
        double rx = shape.b.x, ry = shape.b.y;
        paint(target, min_x, min_y, max_x, max_y, shape.color, [&](double x, double y) {
            double nx = (x - c.x) / rx, ny = (y - c.y) / ry;
            double q2 = nx * nx + ny * ny;
            double gradient = 2.0 * std::sqrt(nx * nx / (rx * rx) + ny * ny / (ry * ry));
            if (gradient < 1e-9) return 1.0;
            return 0.5 - (q2 - 1.0) / gradient;
        });
    } else {
        const auto& p = shape.points;
        size_t n = p.size();
        if (n < 3) return;
        double area = 0;
        for (size_t i = 0; i < n; ++i) area += p[i].x * p[(i + 1) % n].y - p[(i + 1) % n].x * p[i].y;
        if (std::fabs(area) < 1e-6) return;
        double orientation = area > 0 ? 1.0 : -1.0;
        std::vector<double> nx(n), ny(n), offset(n);
        for (size_t i = 0; i < n; ++i) {
            const Point& a = p[i];
            const Point& b = p[(i + 1) % n];
            double ex = b.x - a.x, ey = b.y - a.y, length = std::hypot(ex, ey);
            if (length < 1e-9) length = 1e-9;
            nx[i] = -ey / length * orientation;
            ny[i] = ex / length * orientation;
            offset[i] = nx[i] * a.x + ny[i] * a.y;
        }
        paint(target, min_x, min_y, max_x, max_y, shape.color, [&](double x, double y) {
            double inside = std::numeric_limits<double>::max();
            for (size_t i = 0; i < n; ++i) inside = std::min(inside, nx[i] * x + ny[i] * y - offset[i]);
            return 0.5 + inside;
        });
    }
}

// Convex hull of projected points
std::vector<Point> hull(std::vector<Point> points) {
    std::sort(points.begin(), points.end(), [](const Point& a, const Point& b) {
        return a.x < b.x || (a.x == b.x && a.y < b.y);
    });
    if (points.size() < 3) return points;
    auto cross = [](const Point& o, const Point& a, const Point& b) {
        return (a.x - o.x) * (b.y - o.y) - (a.y - o.y) * (b.x - o.x);
    };
    std::vector<Point> out(2 * points.size());
    size_t k = 0;
    for (size_t i = 0; i < points.size(); ++i) {
        while (k >= 2 && cross(out[k - 2], out[k - 1], points[i]) <= 0) --k;
        out[k++] = points[i];
    }
    for (size_t i = points.size() - 1, t = k + 1; i > 0; --i) {
        while (k >= t && cross(out[k - 2], out[k - 1], points[i - 1]) <= 0) --k;
        out[k++] = points[i - 1];
    }
    out.resize(k - 1);
    return out;
}

// Lighting state of one frame
struct Light {
    Vec3 sun;
    double sun_strength = 0, ambient = 0, exposure = 1;
};

const Building* building_at(const std::vector<Building>& row, double z) {
    auto it = std::upper_bound(row.begin(), row.end(), z, [](double value, const Building& b) { return value < b.z0; });
    if (it == row.begin()) return nullptr;
    --it;
    return z < it->z1 ? &*it : nullptr;
}

double building_height(const std::vector<Building>& row, double z) {
    const Building* building = building_at(row, z);
    return building ? building->height : 0.0;
}

bool in_building_shadow(const Street& street, const Light& light, double x, double z) {
    const Vec3& sun = light.sun;
    if (sun.x > 1e-3) {
        double t = (street.right_facade - x) / sun.x;
        if (t > 0 && t * sun.y < building_height(street.right, z + t * sun.z)) return true;
    } else if (sun.x < -1e-3) {
        double t = (street.left_facade - x) / sun.x;
        if (t > 0 && t * sun.y < building_height(street.left, z + t * sun.z)) return true;
    }
    return false;
}

Color sky_colour(const Street& street, const Vec3& direction) {
    double length = std::sqrt(direction.x * direction.x + direction.y * direction.y + direction.z * direction.z);
    double elevation = direction.y / length;
    Color sky = mix(street.sky_horizon, street.sky_top, std::clamp(elevation * 2.5, 0.0, 1.0));
    if (elevation > 0) {
        double cloud = fractal(direction.x / (elevation + 0.1) * 1.5, direction.z / (elevation + 0.1) * 1.5,
                               street.seed + 7);
        sky = mix(sky, Color{0.92f, 0.93f, 0.95f}, std::clamp((cloud - 0.45) * 2.2, 0.0, 0.85));
    }
    return sky;
}

Color facade_colour(const Building& building, double along, double up, bool* is_glass) {
    *is_glass = false;
    double local = along - building.z0;
    double width = building.z1 - building.z0;
    Color wall = building.wall;

    // Cornice and corner pilasters
    if (up > building.height - 0.35) return building.trim;
    if (local < 0.25 || width - local < 0.25) return scale(wall, 0.82);

    // Ground floor shop fronts
    if (up < building.floor) {
        if (building.style != 1 || hash2(1, 2, building.seed) < 0.5) {
            if (up > building.floor - 0.75 && up < building.floor - 0.15) {
                double letters = value_noise(local * 3.0, up * 3.0, building.seed + 3);
                return letters > 0.62 ? building.trim : building.sign;
            }
            if (up > 0.35 && up < building.floor - 0.9) {
                double door = std::fmod(local, 6.0);
                if (door > 4.6 && door < 5.7) return scale(building.shop, 0.6);
                if (std::fmod(local, 2.0) < 0.08) return building.trim;
                *is_glass = true;
                double glare = value_noise(local * 0.8, up * 0.5, building.seed + 5);
                return mix(building.shop, Color{0.75f, 0.78f, 0.82f}, 0.35 * glare);
            }
        }
    }

    // Upper floor windows
    double level = std::floor(up / building.floor);
    double in_floor = up - level * building.floor;
    if (level >= 1.0 || building.style == 1) {
        double column = std::fmod(local, building.pitch);
        double half = building.window_width / 2.0;
        double offset = std::fabs(column - building.pitch / 2.0);
        bool in_window = offset < half && in_floor > building.sill && in_floor < building.sill + building.window_height;
        bool in_frame = offset < half + 0.09 && in_floor > building.sill - 0.12 &&
                        in_floor < building.sill + building.window_height + 0.09;
        if (building.style == 2) {
            in_window = offset < half * 1.35 && in_floor > 0.5 && in_floor < building.floor - 0.4;
            in_frame = in_window && (offset > half * 1.30 || in_floor < 0.56);
        }
        if (in_window) {
            double index = std::floor(local / building.pitch) + 97.0 * level;
            double tone = hash2(static_cast<int64_t>(index), 5, building.seed);
            *is_glass = true;
            if (tone > 0.85) return Color{0.85f, 0.78f, 0.55f};
            Color glass = mix(building.glass, Color{0.7f, 0.75f, 0.82f},
                              0.45 * (in_floor - building.sill) / building.window_height * tone);
            if (building.style != 2 && std::fabs(column - building.pitch / 2.0) < 0.03) return building.trim;
            return glass;
        }
        if (in_frame) return building.trim;
    }

    // Wall texture
    double grain = 0.9 + 0.2 * fractal(local * 2.0, up * 2.0, building.seed + 11);
    if (building.style == 0) {
        double course = up / 0.075;
        double shift = std::fmod(std::floor(course), 2.0) * 0.5;
        bool mortar = fraction(course) < 0.14 || fraction(local / 0.23 + shift) < 0.05;
        double brick = 0.88 + 0.24 * hash2(static_cast<int64_t>(std::floor(local / 0.23 + shift)),
                                            static_cast<int64_t>(std::floor(course)), building.seed);
        return mortar ? scale(building.trim, 0.75) : scale(wall, grain * brick);
    }
    return scale(wall, grain);
}

Color ground_colour(const Street& street, double x, double z) {
    uint64_t seed = street.seed;
    double grain = 0.9 + 0.2 * fractal(x * 4.0, z * 4.0, seed + 21);

    // Kerb stones
    bool right_kerb = x >= 0.0 && x < street.kerb_width;
    bool left_kerb = x <= -street.road_width && x > -street.road_width - street.kerb_width;
    if (right_kerb || left_kerb) {
        if (fraction(z / 0.9) < 0.03) return scale(street.kerb, 0.7);
        return scale(street.kerb, grain);
    }

    // Paving slabs
    if (x > 0.0 || x < -street.road_width) {
        double u = x / street.tile, v = z / street.tile;
        if (fraction(u) < 0.05 || fraction(v) < 0.05) return scale(street.paving, 0.72 * grain);
        double tone = hash2(static_cast<int64_t>(std::floor(u)), static_cast<int64_t>(std::floor(v)), seed);
        Color slab = mix(street.paving, street.paving_alt, tone);
        double stain = fractal(x * 0.7, z * 0.7, seed + 31);
        return scale(slab, grain * (0.92 + 0.16 * stain));
    }

    // Road surface, markings, gutters and covers
    double patch = 0.92 + 0.16 * fractal(x * 0.35, z * 0.35, seed + 41);
    Color road = scale(street.asphalt, grain * patch);
    if (x > -0.3 || x < -street.road_width + 0.3) road = scale(road, 0.85);
    double centre = -street.road_width / 2.0;
    if (std::fabs(x - centre) < 0.06 && std::fmod(std::fabs(z), 9.0) < 3.0) return street.marking;
    if (std::fabs(x + 0.55) < 0.05 || std::fabs(x + street.road_width - 0.55) < 0.05) return street.marking;
    double cell_z = std::floor(z / 14.0);
    double cover_z = cell_z * 14.0 + 3.0 + 8.0 * hash2(static_cast<int64_t>(cell_z), 3, seed);
    double cover_x = -street.road_width * (0.25 + 0.5 * hash2(static_cast<int64_t>(cell_z), 4, seed));
    if (std::hypot(x - cover_x, z - cover_z) < 0.33) {
        return scale(street.asphalt, fraction(z * 8.0) < 0.5 ? 0.55 : 0.75);
    }
    if (std::fabs(z - 17.0) < 2.0 && fraction(x / 1.0) < 0.5 && hash2(1, 1, seed) < 0.5) {
        return scale(street.marking, 0.95);
    }
    return road;
}

Color background_sample(const Scene& scene, const Light& light, const Vec3& direction) {
    const Camera& camera = scene.camera;
    const Street& street = scene.street;
    double best = std::numeric_limits<double>::max();
    int kind = 0;  // 0 sky, 1 ground, 2 right facade, 3 left facade
    if (direction.y < 0) {
        double t = camera.mount / -direction.y;
        double x = camera.x + t * direction.x;
        if (x > street.left_facade && x < street.right_facade) {
            best = t;
            kind = 1;
        }
    }
    if (direction.x > 1e-9) {
        double t = (street.right_facade - camera.x) / direction.x;
        double up = camera.mount + t * direction.y, along = camera.z + t * direction.z;
        if (t < best && up >= 0 && up < building_height(street.right, along)) {
            best = t;
            kind = 2;
        }
    } else if (direction.x < -1e-9) {
        double t = (street.left_facade - camera.x) / direction.x;
        double up = camera.mount + t * direction.y, along = camera.z + t * direction.z;
        if (t < best && up >= 0 && up < building_height(street.left, along)) {
            best = t;
            kind = 3;
        }
    }
    if (kind == 0) return sky_colour(street, direction);

    double x = camera.x + best * direction.x, up = camera.mount + best * direction.y, z = camera.z + best * direction.z;
    Color colour;
    if (kind == 1) {
        double lit = in_building_shadow(street, light, x, z) ? 0.0 : 1.0;
        colour = scale(ground_colour(street, x, z), light.ambient + 1.3 * light.sun_strength * light.sun.y * lit);
    } else {
        const auto& row = kind == 2 ? street.right : street.left;
        const Building* building = building_at(row, z);
        if (!building) building = &row.front();
        bool glass;
        colour = facade_colour(*building, z, up, &glass);
        double facing = kind == 2 ? -light.sun.x : light.sun.x;
        colour = scale(colour, light.ambient + 1.1 * light.sun_strength * std::max(0.0, facing));
        if (glass) colour = mix(colour, sky_colour(street, Vec3{-direction.x, direction.y, direction.z}), 0.15);
    }
    double haze = 1.0 - std::exp(-best / 180.0);
    return mix(colour, street.sky_horizon, haze);
}

void render_background(const Scene& scene, const Light& light, Canvas* canvas) {
    const Camera& camera = scene.camera;
    Vec3 right = camera.right(), forward = camera.forward();
    const double offsets[2] = {0.25, 0.75};
    for (int y = 0; y < canvas->height; ++y) {
        for (int x = 0; x < canvas->width; ++x) {
            double r = 0, g = 0, b = 0;
            for (double oy : offsets) {
                for (double ox : offsets) {
                    double a = (x + ox - camera.cx) / camera.focal, up = (camera.cy - (y + oy)) / camera.focal;
                    Vec3 direction{right.x * a + forward.x, up, right.z * a + forward.z};
                    Color sample = background_sample(scene, light, direction);
                    r += sample.r;
                    g += sample.g;
                    b += sample.b;
                }
            }
            size_t index = static_cast<size_t>(y) * canvas->width + x;
            canvas->pixels[index] = Color{static_cast<float>(r / 4), static_cast<float>(g / 4), static_cast<float>(b / 4)};
            canvas->owner[index] = kBackground;
        }
    }
}

// Body coordinates (lateral, forward, up) in metres to image pixels
struct Billboard {
    double u = 0, v = 0, depth = 0, scale = 0;
    double lateral_x = 0, forward_x = 0, lateral_depth = 0, forward_depth = 0;

    Point at(double lateral, double forward, double up) const {
        return Point{u + scale * (lateral * lateral_x + forward * forward_x), v - scale * up};
    }
    double depth_of(double lateral, double forward) const { return lateral * lateral_depth + forward * forward_depth; }
};

bool make_billboard(const Camera& camera, double x, double z, double heading, Billboard* board) {
    if (!camera.project(Vec3{x, 0.0, z}, &board->u, &board->v, &board->depth)) return false;
    if (board->depth < 0.5) return false;
    board->scale = camera.focal / board->depth;
    double dx = x - camera.x, dz = z - camera.z, length = std::hypot(dx, dz);
    dx /= length;
    dz /= length;
    double rx = dz, rz = -dx;
    double fx = std::sin(heading), fz = std::cos(heading);
    double lx = std::cos(heading), lz = -std::sin(heading);
    board->forward_x = fx * rx + fz * rz;
    board->forward_depth = fx * dx + fz * dz;
    board->lateral_x = lx * rx + lz * rz;
    board->lateral_depth = lx * dx + lz * dz;
    return true;
}

// Articulated pedestrian
std::vector<Shape> figure(const Walker& walker, const Billboard& board, double light) {
    std::vector<Shape> shapes;
    double height = walker.stature, build = walker.build;
    double swing = walker.speed > 0 ? 0.42 * std::min(1.0, walker.speed / 1.2) : 0.0;
    double s = std::sin(2.0 * kPi * walker.phase), c = std::cos(2.0 * kPi * walker.phase);
    struct Joint {
        double l, f, u;
    };

    // Solve legs, then lift the body so the lower foot touches the ground
    Joint hip[2], knee[2], ankle[2], toe[2];
    for (int side = 0; side < 2; ++side) {
        double sign = side == 0 ? -1.0 : 1.0;
        double angle = side == 0 ? swing * s : -swing * s;
        double flex = 0.12 + 0.9 * swing * std::max(0.0, side == 0 ? c : -c);
        hip[side] = {sign * 0.085 * height * build, 0.0, 0.52 * height};
        knee[side] = {hip[side].l, hip[side].f + 0.245 * height * std::sin(angle),
                      hip[side].u - 0.245 * height * std::cos(angle)};
        ankle[side] = {knee[side].l, knee[side].f + 0.245 * height * std::sin(angle - flex),
                       knee[side].u - 0.245 * height * std::cos(angle - flex)};
        toe[side] = {ankle[side].l, ankle[side].f + 0.065 * height, ankle[side].u - 0.015 * height};
    }
    double lift = 0.03 * height - std::min(ankle[0].u, ankle[1].u);

    auto point = [&](const Joint& j) { return board.at(j.l, j.f, j.u + lift); };
    auto depth = [&](const Joint& a, const Joint& b) { return board.depth_of((a.l + b.l) / 2.0, (a.f + b.f) / 2.0); };
    double px = board.scale;
    double shade_far = 0.8;
    auto lit = [&](const Color& colour, double d) { return scale(colour, light * (d > 0.02 * height ? shade_far : 1.0)); };

    // Legs and shoes
    for (int side = 0; side < 2; ++side) {
        double d = depth(hip[side], ankle[side]);
        Color thigh = walker.legwear == 2 ? walker.skin : walker.bottom;
        Color shin = walker.legwear == 0 ? walker.bottom : walker.skin;
        shapes.push_back(capsule(point(hip[side]), point(knee[side]), 0.062 * height * build * px, lit(thigh, d), d));
        shapes.push_back(capsule(point(knee[side]), point(ankle[side]), 0.047 * height * build * px, lit(shin, d), d));
        shapes.push_back(capsule(point(ankle[side]), point(toe[side]), 0.028 * height * px, lit(walker.shoes, d), d - 1e-3));
    }

    // Torso, skirt and shoulders
    double lx = std::fabs(board.lateral_x), fx = std::fabs(board.forward_x);
    double shoulder_half = lx * 0.15 * height * build + fx * 0.075 * height;
    double hip_half = lx * 0.11 * height * build + fx * 0.08 * height;
    Point neck = board.at(0, 0, 0.83 * height + lift), waist = board.at(0, 0, 0.49 * height + lift);
    shapes.push_back(polygon({{neck.x - shoulder_half * px, neck.y}, {neck.x + shoulder_half * px, neck.y},
                              {waist.x + hip_half * px, waist.y}, {waist.x - hip_half * px, waist.y}},
                             lit(walker.top, 0), 0.0));
    shapes.push_back(capsule({neck.x - shoulder_half * px * 0.8, neck.y + 0.02 * height * px},
                             {neck.x + shoulder_half * px * 0.8, neck.y + 0.02 * height * px}, 0.035 * height * px,
                             lit(walker.top, 0), -1e-4));
    if (walker.legwear == 2) {
        Point hem = board.at(0, 0, 0.30 * height + lift);
        shapes.push_back(polygon({{waist.x - hip_half * px, waist.y}, {waist.x + hip_half * px, waist.y},
                                  {hem.x + hip_half * 1.45 * px, hem.y}, {hem.x - hip_half * 1.45 * px, hem.y}},
                                 lit(walker.bottom, 0), -2e-4));
    }

    // Backpack
    if (walker.carry == 1) {
        double back = -0.13 * height;
        Point top = board.at(0, back, 0.80 * height + lift), bottom = board.at(0, back, 0.55 * height + lift);
        double half = lx * 0.11 * height + fx * 0.06 * height;
        double d = board.depth_of(0, back);
        shapes.push_back(polygon({{top.x - half * px, top.y}, {top.x + half * px, top.y},
                                  {bottom.x + half * px, bottom.y}, {bottom.x - half * px, bottom.y}},
                                 lit(walker.bag, d), d));
    }

    // Arms and hands
    for (int side = 0; side < 2; ++side) {
        double sign = side == 0 ? -1.0 : 1.0;
        double angle = (side == 0 ? -swing * s : swing * s) * 0.8;
        bool holding = walker.carry == 2 && side == 1;
        if (holding) angle = 0.05;
        double flex = holding ? 0.05 : 0.2 + 0.5 * std::max(0.0, std::sin(angle));
        Joint shoulder{sign * 0.16 * height * build, 0.0, 0.81 * height};
        Joint elbow{shoulder.l + sign * 0.02 * height, shoulder.f + 0.17 * height * std::sin(angle),
                    shoulder.u - 0.17 * height * std::cos(angle)};
        Joint wrist{elbow.l, elbow.f + 0.15 * height * std::sin(angle + flex),
                    elbow.u - 0.15 * height * std::cos(angle + flex)};
        Joint hand{wrist.l, wrist.f + 0.02 * height * std::sin(angle + flex), wrist.u - 0.03 * height};
        double d = depth(shoulder, wrist);
        Color sleeve = walker.long_sleeves ? walker.top : walker.skin;
        shapes.push_back(capsule(point(shoulder), point(elbow), 0.036 * height * build * px, lit(walker.top, d), d));
        shapes.push_back(capsule(point(elbow), point(wrist), 0.03 * height * build * px, lit(sleeve, d), d));
        shapes.push_back(ellipse(point(hand), 0.025 * height * px, 0.03 * height * px, lit(walker.skin, d), d - 1e-3));
        if (holding) {
            Joint bag{hand.l + sign * 0.02 * height, hand.f, hand.u - 0.09 * height};
            Point centre = point(bag);
            shapes.push_back(polygon({{centre.x - 0.09 * height * px, centre.y - 0.07 * height * px},
                                      {centre.x + 0.09 * height * px, centre.y - 0.07 * height * px},
                                      {centre.x + 0.1 * height * px, centre.y + 0.07 * height * px},
                                      {centre.x - 0.1 * height * px, centre.y + 0.07 * height * px}},
                                     lit(walker.bag, d), d - 2e-3));
        }
    }

    // Neck and head
    Point neck_top = board.at(0, 0, 0.885 * height + lift);
    shapes.push_back(capsule(neck, neck_top, 0.028 * height * px, lit(walker.skin, 0), -0.01 * height));
    Point head = board.at(0, 0.01 * height, 0.935 * height + lift);
    double head_rx = (0.052 + 0.01 * fx) * height * px, head_ry = 0.066 * height * px;
    bool away = board.forward_depth > 0.35;
    Color crown = walker.hair_style == 2 ? walker.skin : walker.hair;
    if (walker.hair_style == 1) {
        Point low = board.at(0, -0.03 * height, 0.86 * height + lift);
        shapes.push_back(ellipse({(head.x + low.x) / 2, (head.y + low.y) / 2}, head_rx * 1.05, head_ry * 1.25,
                                 lit(walker.hair, 0), -0.011 * height));
    }
    shapes.push_back(ellipse(head, head_rx, head_ry, lit(away ? crown : walker.skin, 0), -0.012 * height));
    if (!away) {
        Point cap = board.at(0, -0.01 * height, 0.965 * height + lift);
        shapes.push_back(ellipse(cap, head_rx * 1.02, head_ry * 0.55, lit(crown, 0), -0.013 * height));
    }
    if (walker.hat) {
        Point brim = board.at(0, 0.01 * height, 0.975 * height + lift);
        Point top = board.at(0, 0.0, 1.0 * height + lift);
        shapes.push_back(ellipse(brim, head_rx * 1.35, 0.012 * height * px, lit(walker.bag, 0), -0.014 * height));
        shapes.push_back(ellipse(top, head_rx * 0.95, 0.03 * height * px, lit(walker.bag, 0), -0.015 * height));
    }

    std::stable_sort(shapes.begin(), shapes.end(), [](const Shape& a, const Shape& b) { return a.depth > b.depth; });
    return shapes;
}

std::vector<Shape> prop_shapes(const Prop& prop, const Billboard& board, double light, const Street& street) {
    std::vector<Shape> shapes;
    double px = board.scale, size = prop.size;
    Color body = scale(prop.color, light), accent = scale(prop.accent, light);
    double toward_road = prop.x > -street.road_width / 2.0 ? -1.0 : 1.0;
    switch (prop.kind) {
    case PropKind::kLamp: {
        double top = 6.0 * size;
        shapes.push_back(capsule(board.at(0, 0, 0), board.at(0, 0, top), 0.075 * px, body));
        shapes.push_back(capsule(board.at(0, 0, 0), board.at(0, 0, 0.6), 0.11 * px, body));
        Point end = board.at(toward_road * 1.0, 0, top + 0.15);
        shapes.push_back(capsule(board.at(0, 0, top), end, 0.045 * px, body));
        shapes.push_back(ellipse(end, 0.28 * px, 0.08 * px, scale(Color{0.85f, 0.85f, 0.8f}, light)));
        break;
    }
    case PropKind::kSignPost: {
        double top = 2.5 * size;
        shapes.push_back(capsule(board.at(0, 0, 0), board.at(0, 0, top), 0.035 * px, scale(Color{0.5f, 0.5f, 0.52f}, light)));
        double facing = std::max(0.15, std::fabs(board.forward_depth));
        Point centre = board.at(0, 0, top - 0.1);
        if (hash2(static_cast<int64_t>(prop.seed & 0xffff), 1, prop.seed) < 0.5) {
            shapes.push_back(ellipse(centre, 0.34 * px * facing, 0.34 * px, scale(Color{0.9f, 0.9f, 0.9f}, light)));
            shapes.push_back(ellipse(centre, 0.28 * px * facing, 0.28 * px, accent));
        } else {
            double w = 0.3 * px * facing, h = 0.4 * px;
            shapes.push_back(polygon({{centre.x - w, centre.y - h}, {centre.x + w, centre.y - h},
                                      {centre.x + w, centre.y + h}, {centre.x - w, centre.y + h}},
                                     accent));
        }
        break;
    }
    case PropKind::kBollard:
        shapes.push_back(capsule(board.at(0, 0, 0), board.at(0, 0, 0.95 * size), 0.085 * px, body));
        shapes.push_back(capsule(board.at(0, 0, 0.75 * size), board.at(0, 0, 0.82 * size), 0.088 * px,
                                 scale(Color{0.9f, 0.9f, 0.85f}, light)));
        break;
    case PropKind::kBin: {
        Point low = board.at(0, 0, 0), high = board.at(0, 0, 1.0 * size);
        double w = 0.3 * size * px;
        shapes.push_back(polygon({{low.x - w * 0.85, low.y}, {low.x + w * 0.85, low.y}, {high.x + w, high.y},
                                  {high.x - w, high.y}},
                                 body));
        shapes.push_back(ellipse(high, w * 1.05, 0.06 * px, scale(body, 0.7)));
        break;
    }
    case PropKind::kHydrant:
        shapes.push_back(capsule(board.at(0, 0, 0.05), board.at(0, 0, 0.7), 0.12 * px, accent));
        shapes.push_back(capsule(board.at(-0.18, 0, 0.45), board.at(0.18, 0, 0.45), 0.05 * px, accent));
        break;
    case PropKind::kBench:
        shapes.push_back(capsule(board.at(0, -0.8, 0.45), board.at(0, 0.8, 0.45), 0.05 * px, accent));
        shapes.push_back(capsule(board.at(0.22, -0.8, 0.8), board.at(0.22, 0.8, 0.8), 0.07 * px, accent));
        for (double f : {-0.7, 0.7}) shapes.push_back(capsule(board.at(0, f, 0), board.at(0, f, 0.45), 0.035 * px, body));
        break;
    case PropKind::kPlanter: {
        Point low = board.at(0, 0, 0), high = board.at(0, 0, 0.6 * size);
        double w = 0.6 * size * px;
        shapes.push_back(polygon({{low.x - w, low.y}, {low.x + w, low.y}, {high.x + w, high.y}, {high.x - w, high.y}},
                                 scale(Color{0.45f, 0.42f, 0.38f}, light)));
        Rng rng(prop.seed);
        for (int i = 0; i < 9; ++i) {
            Point leaf = board.at(rng.uniform(-0.5, 0.5) * size, 0, (0.7 + rng.uniform(0, 0.5)) * size);
            shapes.push_back(ellipse(leaf, 0.22 * size * px, 0.18 * size * px,
                                     scale(Color{0.15f, 0.35f + 0.2f * static_cast<float>(rng.uniform()), 0.12f}, light)));
        }
        break;
    }
    case PropKind::kTree: {
        double trunk = 3.0 * size;
        shapes.push_back(capsule(board.at(0, 0, 0), board.at(0, 0, trunk), 0.13 * size * px,
                                 scale(Color{0.32f, 0.24f, 0.17f}, light)));
        shapes.push_back(capsule(board.at(0, 0, trunk * 0.7), board.at(0.6 * size, 0, trunk * 1.2), 0.06 * size * px,
                                 scale(Color{0.32f, 0.24f, 0.17f}, light)));
        Rng rng(prop.seed);
        double crown = 4.4 * size;
        for (int i = 0; i < 34; ++i) {
            double angle = rng.uniform(0, 2 * kPi), radius = std::sqrt(rng.uniform()) * 1.7 * size;
            Point leaf = board.at(radius * std::cos(angle), 0, crown + 0.8 * radius * std::sin(angle));
            double r = rng.uniform(0.35, 0.7) * size * px;
            float g = static_cast<float>(0.28 + 0.25 * rng.uniform());
            float shade = static_cast<float>(0.6 + 0.4 * (i / 34.0));
            shapes.push_back(ellipse(leaf, r, r * 0.85,
                                     scale(Color{0.12f * shade, g * shade, 0.08f * shade}, light)));
        }
        break;
    }
    }
    return shapes;
}

// Vehicle as a body box and a cabin box
struct Face {
    Point corners[4];  // along-bottom, along-bottom, along-top, along-top
    Vec3 normal;
    int side;  // 0 side, 1 front, 2 rear, 3 top
    double light;
};

Point bilinear(const Face& face, double s, double t) {
    Point bottom{face.corners[0].x + (face.corners[1].x - face.corners[0].x) * s,
                 face.corners[0].y + (face.corners[1].y - face.corners[0].y) * s};
    Point top{face.corners[3].x + (face.corners[2].x - face.corners[3].x) * s,
              face.corners[3].y + (face.corners[2].y - face.corners[3].y) * s};
    return Point{bottom.x + (top.x - bottom.x) * t, bottom.y + (top.y - bottom.y) * t};
}

Shape quad(const Face& face, double s0, double s1, double t0, double t1, const Color& colour) {
    return polygon({bilinear(face, s0, t0), bilinear(face, s1, t0), bilinear(face, s1, t1), bilinear(face, s0, t1)}, colour);
}

bool box_faces(const Camera& camera, const Light& light, double cx, double cz, double half_length, double half_width,
               double low, double high, int direction, std::vector<Face>* faces) {
    Vec3 corner[8];
    Point image[8];
    for (int i = 0; i < 8; ++i) {
        corner[i] = Vec3{cx + ((i & 1) ? half_width : -half_width), (i & 4) ? high : low,
                         cz + ((i & 2) ? half_length : -half_length)};
        double depth;
        if (!camera.project(corner[i], &image[i].x, &image[i].y, &depth) || depth < 0.3) return false;
    }
    struct Spec {
        int a, b, c, d, side;
        Vec3 normal;
    };
    // Corners listed bottom pair then top pair
    const Spec specs[5] = {{0, 2, 6, 4, 0, {-1, 0, 0}}, {3, 1, 5, 7, 0, {1, 0, 0}},
                           {2, 3, 7, 6, direction > 0 ? 1 : 2, {0, 0, 1}},
                           {1, 0, 4, 5, direction > 0 ? 2 : 1, {0, 0, -1}},
                           {4, 5, 7, 6, 3, {0, 1, 0}}};
    for (const auto& spec : specs) {
        Vec3 centre{(corner[spec.a].x + corner[spec.c].x) / 2, (corner[spec.a].y + corner[spec.c].y) / 2,
                    (corner[spec.a].z + corner[spec.c].z) / 2};
        double view = (camera.x - centre.x) * spec.normal.x + (camera.mount - centre.y) * spec.normal.y +
                      (camera.z - centre.z) * spec.normal.z;
        if (view <= 0) continue;
        Face face;
        face.corners[0] = image[spec.a];
        face.corners[1] = image[spec.b];
        face.corners[2] = image[spec.c];
        face.corners[3] = image[spec.d];
        face.normal = spec.normal;
        face.side = spec.side;
        double sun = light.sun.x * spec.normal.x + light.sun.y * spec.normal.y + light.sun.z * spec.normal.z;
        face.light = light.ambient + light.sun_strength * std::max(0.0, sun);
        faces->push_back(face);
    }
    return true;
}

std::vector<Shape> vehicle_shapes(const Vehicle& vehicle, const Camera& camera, const Light& light) {
    std::vector<Shape> shapes;
    std::vector<Face> body, cabin;
    double hl = vehicle.length / 2.0, hw = vehicle.width / 2.0;
    double waist = vehicle.van ? 0.55 * vehicle.height : 0.62 * vehicle.height;
    if (!box_faces(camera, light, vehicle.x, vehicle.z, hl, hw, 0.22, waist, vehicle.direction, &body)) return shapes;
    double cabin_shift = vehicle.van ? 0.0 : -0.08 * vehicle.length * vehicle.direction;
    double cabin_half = vehicle.van ? hl : 0.3 * vehicle.length;
    if (!box_faces(camera, light, vehicle.x, vehicle.z + cabin_shift, cabin_half, hw * 0.94, waist, vehicle.height,
                   vehicle.direction, &cabin))
        return shapes;
    Color glass{0.12f, 0.14f, 0.17f};

    // Underbody shadow band
    for (const auto& face : body) {
        if (face.side == 3) continue;
        shapes.push_back(polygon({face.corners[0], face.corners[1], bilinear(face, 1, -0.6), bilinear(face, 0, -0.6)},
                                 Color{0.05f, 0.05f, 0.05f}));
    }
    for (const auto& face : body) {
        shapes.push_back(quad(face, 0, 1, 0, 1, scale(vehicle.body, face.light)));
        if (face.side == 0) {
            for (double s : {0.18, 0.82}) {
                Point hub = bilinear(face, s, -0.05);
                double rim = std::hypot(bilinear(face, s + 0.07, 0).x - bilinear(face, s, 0).x,
                                        bilinear(face, s + 0.07, 0).y - bilinear(face, s, 0).y);
                double tall = std::fabs(bilinear(face, s, 0.55).y - bilinear(face, s, 0).y);
                shapes.push_back(ellipse(hub, std::max(rim * 0.95, 0.4), tall, Color{0.04f, 0.04f, 0.04f}));
                shapes.push_back(ellipse(hub, std::max(rim * 0.5, 0.3), tall * 0.5, Color{0.35f, 0.35f, 0.36f}));
            }
        } else if (face.side == 2) {
            shapes.push_back(quad(face, 0.04, 0.2, 0.55, 0.8, scale(Color{0.7f, 0.05f, 0.05f}, face.light)));
            shapes.push_back(quad(face, 0.8, 0.96, 0.55, 0.8, scale(Color{0.7f, 0.05f, 0.05f}, face.light)));
            shapes.push_back(quad(face, 0.36, 0.64, 0.2, 0.42, Color{0.85f, 0.82f, 0.35f}));
        } else if (face.side == 1) {
            shapes.push_back(quad(face, 0.04, 0.22, 0.55, 0.78, Color{0.85f, 0.85f, 0.8f}));
            shapes.push_back(quad(face, 0.78, 0.96, 0.55, 0.78, Color{0.85f, 0.85f, 0.8f}));
            shapes.push_back(quad(face, 0.3, 0.7, 0.15, 0.4, scale(Color{0.1f, 0.1f, 0.1f}, face.light)));
        }
    }
    for (const auto& face : cabin) {
        Color shell = scale(vehicle.body, face.light);
        shapes.push_back(quad(face, 0, 1, 0, 1, shell));
        if (face.side == 3) continue;
        if (vehicle.van && face.side == 0) {
            shapes.push_back(quad(face, 0.82, 0.96, 0.2, 0.85, glass));
        } else if (face.side == 0) {
            shapes.push_back(quad(face, 0.06, 0.47, 0.1, 0.85, glass));
            shapes.push_back(quad(face, 0.53, 0.94, 0.1, 0.85, glass));
        } else {
            shapes.push_back(quad(face, 0.08, 0.92, 0.08, 0.85, glass));
        }
    }
    return shapes;
}

// Object shadows on the ground
void shadow_polygon(Canvas* canvas, const Camera& camera, const std::vector<Vec3>& ground, double amount) {
    std::vector<Point> points;
    for (const auto& g : ground) {
        Point p;
        double depth;
        if (!camera.project(g, &p.x, &p.y, &depth) || depth < 0.3) return;
        points.push_back(p);
    }
    Target target;
    target.canvas = canvas;
    target.darken = true;
    target.darken_amount = amount;
    draw(&target, polygon(hull(points), Color{}));
}

void cast_shadows(const Scene& scene, const Light& light, Canvas* canvas) {
    if (light.sun.y < 0.05 || light.sun_strength < 0.15) return;
    double amount = std::min(0.55, light.sun_strength * 0.7);
    double run = 1.0 / std::tan(std::asin(std::min(light.sun.y, 0.999)));
    double sx = -light.sun.x, sz = -light.sun.z, norm = std::hypot(sx, sz);
    if (norm < 1e-6) return;
    sx /= norm;
    sz /= norm;
    auto ellipse_on_ground = [&](double x, double z, double along, double across) {
        std::vector<Vec3> points;
        for (int i = 0; i < 16; ++i) {
            double a = 2 * kPi * i / 16.0;
            double p = along * std::cos(a), q = across * std::sin(a);
            points.push_back(Vec3{x + p * sx - q * sz, 0.0, z + p * sz + q * sx});
        }
        return points;
    };
    for (const auto& walker : scene.walkers) {
        if (in_building_shadow(scene.street, light, walker.x, walker.z)) continue;
        double length = walker.stature * run;
        shadow_polygon(canvas, scene.camera,
                       ellipse_on_ground(walker.x + sx * length / 2, walker.z + sz * length / 2, length / 2 + 0.15, 0.22),
                       amount);
    }
    for (const auto& prop : scene.props) {
        if (prop.kind != PropKind::kTree || in_building_shadow(scene.street, light, prop.x, prop.z)) continue;
        double reach = 4.4 * prop.size * run;
        shadow_polygon(canvas, scene.camera,
                       ellipse_on_ground(prop.x + sx * reach, prop.z + sz * reach, 1.7 * prop.size, 1.5 * prop.size),
                       amount * 0.8);
    }
    for (const auto& vehicle : scene.vehicles) {
        if (in_building_shadow(scene.street, light, vehicle.x, vehicle.z)) continue;
        double hl = vehicle.length / 2, hw = vehicle.width / 2, reach = vehicle.height * run * 0.8;
        std::vector<Vec3> points;
        for (int i = 0; i < 4; ++i) {
            double x = vehicle.x + ((i & 1) ? hw : -hw), z = vehicle.z + ((i & 2) ? hl : -hl);
            points.push_back(Vec3{x, 0.0, z});
            points.push_back(Vec3{x + sx * reach, 0.0, z + sz * reach});
        }
        shadow_polygon(canvas, scene.camera, points, amount);
    }
}

Light frame_light(const Lighting& lighting, double time) {
    Light light;
    light.sun = lighting.sun;
    double cloud = 0.0;
    double t = (time - lighting.cloud_start) / lighting.cloud_length;
    if (t > 0 && t < 1) cloud = std::sin(kPi * t);
    light.sun_strength = lighting.sun_strength * (1.0 - lighting.cloud_depth * cloud);
    light.ambient = lighting.ambient;
    light.exposure = lighting.exposure *
                     (1.0 + lighting.drift_amplitude * std::sin(2 * kPi * time / lighting.drift_period + lighting.drift_phase));
    return light;
}

// Apply balance, exposure, vignetting, BT.709 limited range, 4:2:2 and noise
void sensor(const Scene& scene, const Light& light, const Canvas& canvas, int frame, Rendered* out) {
    const Camera& camera = scene.camera;
    int width = canvas.width, height = canvas.height;
    out->y.assign(static_cast<size_t>(width) * height, 0);
    out->c.assign(static_cast<size_t>(width) * height, 0);
    Rng noise(mix_seed(scene.seed, 0x5e45 + static_cast<uint64_t>(frame)));
    Rng pattern(mix_seed(scene.seed, 0xc01));
    std::vector<double> column(width);
    for (auto& offset : column) offset = 0.5 * pattern.normal();
    double half_diagonal = std::hypot(width / 2.0, height / 2.0);
    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; x += 2) {
            double luma[2], pb = 0, pr = 0;
            for (int k = 0; k < 2; ++k) {
                const Color& p = canvas.pixels[static_cast<size_t>(y) * width + x + k];
                double radius = std::hypot(x + k - width / 2.0, y - height / 2.0) / half_diagonal;
                double gain = light.exposure * (1.0 - 0.18 * radius * radius);
                double r = std::clamp(p.r * camera.balance.r * gain, 0.0, 1.0);
                double g = std::clamp(p.g * camera.balance.g * gain, 0.0, 1.0);
                double b = std::clamp(p.b * camera.balance.b * gain, 0.0, 1.0);
                luma[k] = 0.2126 * r + 0.7152 * g + 0.0722 * b;
                pb += (b - luma[k]) / 1.8556 / 2.0;
                pr += (r - luma[k]) / 1.5748 / 2.0;
            }
            for (int k = 0; k < 2; ++k) {
                double sigma = 1.0 + 2.2 * std::sqrt(luma[k]);
                double value = 16.0 + 219.0 * luma[k] + sigma * noise.normal() + column[x + k];
                out->y[static_cast<size_t>(y) * width + x + k] = static_cast<uint8_t>(std::clamp(std::lround(value), 16L, 235L));
            }
            double cb = 128.0 + 224.0 * pb + 1.3 * noise.normal();
            double cr = 128.0 + 224.0 * pr + 1.3 * noise.normal();
            out->c[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(std::clamp(std::lround(cb), 16L, 240L));
            out->c[static_cast<size_t>(y) * width + x + 1] = static_cast<uint8_t>(std::clamp(std::lround(cr), 16L, 240L));
        }
    }
}

struct Drawable {
    double depth = 0;
    int kind = 0;  // 0 vehicle, 1 prop, 2 walker
    int index = 0;
};

}  // namespace

void render(const Scene& scene, double time, int frame, Rendered* out) {
    const Camera& camera = scene.camera;
    Light light = frame_light(scene.lighting, time);
    Canvas canvas;
    canvas.width = camera.width;
    canvas.height = camera.height;
    canvas.pixels.resize(static_cast<size_t>(canvas.width) * canvas.height);
    canvas.owner.resize(canvas.pixels.size());
    render_background(scene, light, &canvas);
    cast_shadows(scene, light, &canvas);

    // Order objects far to near
    std::vector<Drawable> order;
    for (size_t i = 0; i < scene.vehicles.size(); ++i) {
        double u, v, depth;
        if (camera.project(Vec3{scene.vehicles[i].x, 0.0, scene.vehicles[i].z}, &u, &v, &depth))
            order.push_back({depth, 0, static_cast<int>(i)});
    }
    for (size_t i = 0; i < scene.props.size(); ++i) {
        double u, v, depth;
        if (camera.project(Vec3{scene.props[i].x, 0.0, scene.props[i].z}, &u, &v, &depth))
            order.push_back({depth, 1, static_cast<int>(i)});
    }
    for (size_t i = 0; i < scene.walkers.size(); ++i) {
        double u, v, depth;
        if (camera.project(Vec3{scene.walkers[i].x, 0.0, scene.walkers[i].z}, &u, &v, &depth))
            order.push_back({depth, 2, static_cast<int>(i)});
    }
    std::stable_sort(order.begin(), order.end(), [](const Drawable& a, const Drawable& b) { return a.depth > b.depth; });

    struct Extent {
        bool drawn = false;
        double min_x = 0, min_y = 0, max_x = 0, max_y = 0;
        long total = 0;
    };
    std::vector<Extent> extents(scene.walkers.size());
    Target target;
    target.canvas = &canvas;
    for (const auto& item : order) {
        if (item.kind == 0) {
            target.id = kClutter;
            for (const auto& shape : vehicle_shapes(scene.vehicles[item.index], camera, light)) draw(&target, shape);
        } else if (item.kind == 1) {
            const Prop& prop = scene.props[item.index];
            Billboard board;
            if (!make_billboard(camera, prop.x, prop.z, 0.0, &board)) continue;
            double lit = light.ambient + 0.9 * light.sun_strength *
                                             (in_building_shadow(scene.street, light, prop.x, prop.z) ? 0.0 : 1.0);
            target.id = kClutter;
            for (const auto& shape : prop_shapes(prop, board, lit, scene.street)) draw(&target, shape);
        } else {
            const Walker& walker = scene.walkers[item.index];
            Billboard board;
            if (!make_billboard(camera, walker.x, walker.z, walker.heading, &board)) continue;
            double lit = light.ambient + 0.9 * light.sun_strength *
                                             (in_building_shadow(scene.street, light, walker.x, walker.z) ? 0.0 : 1.0);
            std::vector<Shape> shapes = figure(walker, board, lit);
            Extent& extent = extents[item.index];
            extent.min_x = extent.min_y = std::numeric_limits<double>::max();
            extent.max_x = extent.max_y = std::numeric_limits<double>::lowest();
            for (const auto& shape : shapes) {
                double x0, y0, x1, y1;
                shape.bounds(&x0, &y0, &x1, &y1);
                extent.min_x = std::min(extent.min_x, x0);
                extent.min_y = std::min(extent.min_y, y0);
                extent.max_x = std::max(extent.max_x, x1);
                extent.max_y = std::max(extent.max_y, y1);
            }
            extent.drawn = true;

            // Measure the whole figure area, inside the image or not
            Target mask_target;
            std::vector<uint8_t> mask;
            mask_target.mask = &mask;
            mask_target.mask_x = static_cast<int>(std::floor(extent.min_x)) - 1;
            mask_target.mask_y = static_cast<int>(std::floor(extent.min_y)) - 1;
            mask_target.mask_w = static_cast<int>(std::ceil(extent.max_x)) + 2 - mask_target.mask_x;
            mask_target.mask_h = static_cast<int>(std::ceil(extent.max_y)) + 2 - mask_target.mask_y;
            mask.assign(static_cast<size_t>(mask_target.mask_w) * mask_target.mask_h, 0);
            for (const auto& shape : shapes) draw(&mask_target, shape);
            for (uint8_t bit : mask) extent.total += bit;

            target.id = item.index;
            for (const auto& shape : shapes) draw(&target, shape);
        }
    }

    // Count what is left of each figure after occlusion and clipping
    std::vector<long> visible(scene.walkers.size(), 0);
    for (int32_t owner : canvas.owner)
        if (owner >= 0) ++visible[static_cast<size_t>(owner)];
    out->truth.clear();
    for (size_t i = 0; i < scene.walkers.size(); ++i) {
        const Extent& extent = extents[i];
        if (!extent.drawn || extent.total == 0) continue;
        int percent = static_cast<int>(std::lround(100.0 * visible[i] / extent.total));
        if (percent < 20) continue;
        Truth truth;
        truth.frame = frame;
        truth.camera = camera.index;
        truth.x = static_cast<int>(std::floor(extent.min_x));
        truth.y = static_cast<int>(std::floor(extent.min_y));
        truth.w = static_cast<int>(std::ceil(extent.max_x)) - truth.x;
        truth.h = static_cast<int>(std::ceil(extent.max_y)) - truth.y;
        truth.visible = percent;
        out->truth.push_back(truth);
    }

    sensor(scene, light, canvas, frame, out);
}

}  // namespace scenes
